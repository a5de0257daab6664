#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

FORMAL = Path(__file__).resolve().parent
RTL = FORMAL.parent.parent / 'rtl'

# Each mutant is an edit of one RTL file, anchored on the lines that the
# sign-off's mutation report names, so that a change of the RTL stops the
# proof instead of mutating the wrong line. An edit is (line, expected text,
# action, new text), and the action keeps the line, inserts before it or
# replaces it.
MUTANTS = {
    # left_one stuck at 1 while the sequencer is idle
    'left_one_idle': ('tile_ctrl', [
        (562, "end else if (!active) begin", 'keep', None),
        (563, "if (restart) begin", 'before', "left_one <= 1'b1;"),
    ]),
    # the idle value of taken_done inverted, !(restart | taken_done)
    'taken_done_idle': ('tile_ctrl', [
        (421, "end else if (!active) begin", 'keep', None),
        (422, "if (restart) begin", 'before', "taken_done <= !taken_done;"),
        (429, "taken_done <= 1'b1;", 'replace', "taken_done <= 1'b0;"),
    ]),
    # sr_req without its reset
    'sr_req_reset': ('stream_out', [
        (131, "if (rst) begin", 'replace', "if (1'b0) begin"),
        (132, "sr_req <= 1'b0;", 'keep', None),
    ]),
    # bit 1 of the kind of a velocity old-value read inverted, READ_OLD to READ_Y
    'old_read_kind': ('tile_ctrl', [
        (792, "if (old) begin", 'keep', None),
        (850, "{v_base, v_offset, v_step, v_kind} <= read_plan(vn_old, vn_code[3:0], vn_field, vn_axis, "
              "vn_forward, vn_word,", 'keep', None),
        (851, "row_groups);", 'replace', "row_groups) ^ {22'd0, vn_old, 1'b0};"),
    ]),
    # left_one stuck at 1 at every plane take, which the core bench kills
    'left_one_take': ('tile_ctrl', [
        (579, "if (take_new_pass) begin", 'keep', None),
        (581, "left_one <= nz_two;", 'replace', "left_one <= 1'b1;"),
        (584, "left_one <= planes_left == 16'd2;", 'replace', "left_one <= 1'b1;"),
    ]),
}

UNITS = {
    'control': ['tile_ctrl', 'tile_regs', 'group_schedule', 'derivative_type', 'clock_gate'],
    'core': ['tile_ctrl', 'stream_in', 'stream_out', 'tile_regs', 'group_schedule', 'derivative_type', 'clock_gate'],
}

# A proof compares a unit against its copy with one mutant applied, with the
# miter's defines naming the relation and the legal-use assumptions. The
# lemma is a property of the original unit alone that one miter assumes.
PROOFS = {
    'left_one_idle': dict(unit='control', mutant='left_one_idle', register='g_unit.u_ctrl.left_one',
                          defines=['LEFT_ONE']),
    'taken_done_idle': dict(unit='control', mutant='taken_done_idle', register='g_unit.u_ctrl.taken_done',
                            defines=['TAKEN_DONE']),
    'sr_req_reset': dict(unit='core', mutant='sr_req_reset', register='g_unit.u_stream_out.sr_req',
                         defines=['SR_REQ', 'RESET_MIN=2', 'RESET_DROPS_WRITE_BACK']),
    'old_read_lemma': dict(unit='core', top='old_read_lemma', mode='bmc', engine='abc bmc3', depth=2,
                           induction=True, timeout=600),
    'old_read_kind': dict(unit='core', mutant='old_read_kind', register='g_unit.u_ctrl.v_kind',
                          defines=['OLD_READ']),
    'sr_req_short_reset': dict(unit='core', mutant='sr_req_reset', register='g_unit.u_stream_out.sr_req',
                               defines=['SR_REQ', 'RESET_MIN=1', 'RESET_DROPS_WRITE_BACK'], expected='FAIL',
                               depth=3),
    'old_read_lemma_weak': dict(unit='core', top='old_read_lemma', mode='bmc', engine='abc bmc3', depth=2,
                                induction=True, timeout=600, defines=['WITHOUT_IDLE_EDGE'], expected='UNKNOWN'),
    'left_one_take': dict(unit='control', mutant='left_one_take', register='g_unit.u_ctrl.left_one',
                          expected='FAIL', mode='bmc', engine='smtbmc yices', depth=7, timeout=900),
}

FLOP_TYPES = {'$dff', '$dffe', '$sdff', '$sdffe', '$sdffce', '$adff', '$adffe', '$ff'}
READ = 'read_slang --allow-use-before-declare -D SYNTHESIS'


def mutate(name, output):
    module, edits = MUTANTS[name]
    lines = (RTL / f'{module}.sv').read_text().split('\n')
    for number, expected, action, text in edits:
        found = lines[number - 1].strip()
        if found != expected:
            sys.exit(f'mutant {name}: {module}.sv:{number} reads "{found}", expected "{expected}"')
    for number, expected, action, text in sorted(edits, reverse=True):
        indent = re.match(r'\s*', lines[number - 1]).group(0)
        if action == 'before':
            lines.insert(number - 1, indent + text)
        elif action == 'replace':
            lines[number - 1] = indent + text
    source, renamed = re.subn(rf'^module {module}\b', f'module {module}_mutant', '\n'.join(lines), flags=re.M)
    if renamed != 1:
        sys.exit(f'mutant {name}: no module {module} in {module}.sv')
    output.write_text(source)
    return module


def reference(name):
    return '.'.join(part if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])*', part) else '\\' + part + ' '
                    for part in name.split('.'))


def equal(name):
    return f'(u_orig.{reference(name)} == u_mutant.{reference(name)})'


def unit_outputs(design, top):
    module = design['modules'][top]
    names = {tuple(net['bits']): name for name, net in sorted(module['netnames'].items()) if not net.get('hide_name')}
    outputs = set()
    for cell in module['cells'].values():
        kind = cell['type'].split('$')[0]
        if cell['type'] not in design['modules'] or kind == 'clock_gate':
            continue
        for port, bits in cell['connections'].items():
            if cell['port_directions'][port] == 'output':
                if tuple(bits) not in names:
                    sys.exit(f'output {port} of {kind} has no net of its own in {top}')
                outputs.add(names[tuple(bits)])
    return sorted(outputs)


def registers(module):
    flop_bits = set()
    for cell in module['cells'].values():
        if cell['type'] in FLOP_TYPES:
            flop_bits.update(bit for bit in cell['connections']['Q'] if isinstance(bit, int))
    found = []
    covered = set()
    for name, net in sorted(module['netnames'].items()):
        bits = [bit for bit in net['bits'] if isinstance(bit, int)]
        if not net.get('hide_name') and bits and set(bits) <= flop_bits:
            covered.update(bits)
            found.append(name)
    if flop_bits - covered:
        sys.exit(f'{len(flop_bits - covered)} flop bits have no public name')
    return found


# The miter compares every output of the unit's modules and, as the
# strengthening that makes the proof inductive, every register but the
# mutated one. Both lists are read from the original unit.
def state_list(unit, work, register):
    top = f'{unit}_unit'
    sources = ' '.join(str(RTL / f'{module}.sv') for module in UNITS[unit])
    sources += f' {FORMAL}/icg_model.sv {FORMAL}/{top}.sv'
    for options, script, output in [('--keep-hierarchy', '', 'hier.json'), ('', 'proc;', 'flat.json')]:
        subprocess.run(['yosys', '-q', '-l', str(work / f'{output}.log'), '-p',
                        f'{READ} {options} --top {top} {sources}; {script} write_json {work / output}'], check=True)
    hier = json.loads((work / 'hier.json').read_text())
    flat = json.loads((work / 'flat.json').read_text())['modules'][top]
    if register not in flat['netnames']:
        sys.exit(f'no register {register} in {top}')

    outputs = unit_outputs(hier, top)
    state = [name for name in registers(flat) if name != register]
    terms = [equal(name) for name in state]
    for name, memory in sorted(flat.get('memories', {}).items()):
        base = int(memory.get('start_offset', 0))
        terms += [equal(f'{name}[{index}]') for index in range(base, base + int(memory['size']))]

    (work / 'state_equal.svh').write_text(
        f'// {len(outputs)} outputs and {len(state)} registers of {top}, without {register}\n'
        + 'assign outputs_equal = ' + '\n  && '.join(equal(name) for name in outputs) + ';\n\n'
        + 'assign state_equal = ' + '\n  && '.join(terms) + ';\n\n'
        + f'assign mutated_equal = {equal(register)};\n')


def write_sby(name, work, proof, timeout):
    unit = proof['unit']
    files = [str(RTL / f'{module}.sv') for module in UNITS[unit]]
    files += [str(FORMAL / 'icg_model.sv'), str(FORMAL / f'{unit}_unit.sv'), str(FORMAL / 'control_nets.svh')]
    if 'mutant' in proof:
        mutated = MUTANTS[proof['mutant']][0]
        macro = {'tile_ctrl': 'CONTROL_MUTANT', 'stream_out': 'OUTPUT_MUTANT', 'stream_in': 'INPUT_MUTANT'}[mutated]
        defines = [f'UNIT={unit}_unit', f'{macro}={mutated}_mutant'] + proof.get('defines', [])
        top = 'mutant_miter'
        files += [str(work / f'{mutated}_mutant.sv'), str(FORMAL / 'mutant_miter.sv'), str(work / 'state_equal.svh')]
    else:
        defines = proof.get('defines', [])
        top = proof['top']
        files += [str(FORMAL / f'{top}.sv')]
    options = ' '.join(f'-D {define}' for define in defines)
    sources = ' '.join(Path(file).name for file in files if not file.endswith('.svh'))
    (work / f'{name}.sby').write_text(f"""[options]
mode {proof.get('mode', 'prove')}
{'' if proof.get('engine', '') == 'abc pdr' else f"depth {proof.get('depth', 1)}"}
timeout {timeout}

[engines]
{proof.get('engine', 'smtbmc z3')}

[script]
{READ} {options} --top {top} {sources}
chformal -remove t:$check a:src=*{top}.sv* %d
prep -top {top}
formalff -declockgate

[files]
""" + '\n'.join(files) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('proof', choices=sorted(PROOFS))
    parser.add_argument('--build', default='build/formal')
    parser.add_argument('--timeout', type=int, default=600)
    arguments = parser.parse_args()

    name = arguments.proof
    proof = PROOFS[name]
    expected = proof.get('expected', 'PASS')
    work = Path(arguments.build).resolve() / name
    work.mkdir(parents=True, exist_ok=True)

    if 'mutant' in proof:
        mutate(proof['mutant'], work / f'{MUTANTS[proof["mutant"]][0]}_mutant.sv')
        state_list(proof['unit'], work, proof['register'])
    timeout = proof.get('timeout', arguments.timeout)
    write_sby(name, work, proof, timeout)

    start = time.time()
    with open(work / 'sby.log', 'w') as log:
        subprocess.run(['sby', '-f', f'{name}.sby'], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                       timeout=timeout + 120)
    seconds = time.time() - start
    status_file = work / name / 'status'
    status = status_file.read_text().split()[0] if status_file.exists() else 'ERROR'

    # The lemma's helper assertions make it inductive in one step. The base
    # case is the bounded run above, and the step is checked on its model with
    # every assertion merged into one output, so that each is assumed in the
    # first frame.
    if proof.get('induction') and status == 'PASS':
        try:
            step = subprocess.run(['yosys-abc', '-c', 'read_aiger model/design_aiger.aig; fold; strash; orpos; ind -F 2 -v'],
                                  cwd=work / name, capture_output=True, text=True, timeout=timeout)
            (work / 'induction.log').write_text(step.stdout + step.stderr)
            status = 'PASS' if 'Networks are equivalent' in step.stdout else 'UNKNOWN'
        except subprocess.TimeoutExpired:
            status = 'TIMEOUT'
        seconds = time.time() - start
    failed = re.findall(r'failed assertion \S+ at (\S+)', (work / 'sby.log').read_text())
    detail = f', failed {", ".join(failed)}' if failed else ''
    print(f'{status} {name}: {seconds:.0f} s, expected {expected}{detail}')

    if status != expected:
        sys.exit(1)
    if expected == 'FAIL':
        # the counterexample must reach the comparison of the outputs
        line = next(number for number, text in enumerate((FORMAL / 'mutant_miter.sv').read_text().split('\n'), 1)
                    if 'assert (outputs_equal);' in text)
        if not any(location.startswith(f'mutant_miter.sv:{line}.') for location in failed):
            sys.exit(f'{name}: the counterexample does not reach the outputs')


if __name__ == '__main__':
    main()
