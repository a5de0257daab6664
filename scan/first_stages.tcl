# first stages of the two-flop synchronizers, which may not end a chain
# or a clock segment of one
set ::scan_first_stages {*_sync.stage1 *_sync.stage1$* *reset.stage1_n *reset.stage1_n$* *reset.copy_stage1_n *reset.copy_stage1_n$*}
