Placement of the landing RTL (ci-1)
===================================

``make ci`` on a fresh clone of the landing commit, with 6 miss slots. It ran
about 65 minutes: the function checks (lock, design, bench, coverage and the
mutant build), synthesis 211 s, floorplan 12 s, placement 527 s, the
floorplan check and the early sign-off.

Synthesis gave 108,758 cells (9,107 of them buffers, 20,648 flip-flops and
134 clock gates) and 14,756 um2 of cells. At 48% with the 15,401 um2 of
macros the core is 306.99 x 204.66 um and the die 311.31 x 208.98 um.
The plan's 50,000 cells were an estimate, and this figure replaces it.

Placement repair at the slow corner ended with::

       0* |    0 |    0 |   0 | 0 |   0 | +0.0% | -709.316 | -385217.9 | -1507661.9 | 7348 | u_stream.u_framing.sb_seg_end[19]
    final |    0 | 3106 | 216 | 8 | 104 | +0.1% | -192.855 | -108689.0 |  -373506.8 | 6245 | u_stream.crc_data[56]

and the stage report::

    setup_wns_ps -192.9
    hold_wns_ps -16.5
    utilization_pct 52.0
    instances 121264
    slvt_share 0.121

The floorplan check passed (12 macros, 6 channel keep-outs, the 20 um
corridor, 16 chains with 223 reg_clk flops on chain 15 and 20,648 flops on
chains), and so did the early sign-off (sdc, constrained, exceptions, taps).

Open: setup misses the aim of -50 ps by about 143 ps, with 6,245 violating
endpoints. The worst class is the stream path's CRC data registers, fed by
the segment-end logic of the framing tracker; the unit-level slack of
+179 ps did not survive placement across the 311 um die. WNS at 0.962 ns
and the endpoints within 50 ps were not reported for this run. No clock
tree, routing or GDS was made from it.
