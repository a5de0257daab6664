R01 Lane count from trial synthesis
===================================

The lane count is the value whose synthesized cell count comes nearest the
planned 83,000 cells. The first sweeps ran on the working tree just before
the core was committed (commit 7976487), with the synthesis script as it was
then, which mapped every enable as a multiplexer in front of a flop.

=====  ============  ==============
LANES  cells         area (um2)
=====  ============  ==============
1      92,002        37,297
2      114,500       40,331
3      127,998       41,840
=====  ============  ==============

Most of the excess over the plan's estimate was enable multiplexers in front
of held registers (tap buffers, gathers, old words, coefficients and the
plane-in buffer). The specification asks for clock gating, so synthesis was
changed to infer clock gates (ICGx2, at least 8 bits per gate), which
replaces those multiplexers. The sweep was repeated on commit 0d28f89:

=====  ============  ==============  ===========  ===================================
LANES  cells         area (um2)      registers    estimate at 714 ps
=====  ============  ==============  ===========  ===================================
1      67,816        35,460          20,981       met
2      83,881        37,608          22,916       missed by 54 ps (broadcast to lanes)
3      101,852       39,927          24,851       met
=====  ============  ==============  ===========  ===================================

LANES = 2, the planned value, is chosen. Its 1,156 inferred clock gates
carry the scan enable on their test pin. The area includes the 24,730 um2
of the 18 macros. The worst estimated path runs from the coefficient
broadcast register to the first multiplier stage of a lane. The core's own
bench passes at all three values.
