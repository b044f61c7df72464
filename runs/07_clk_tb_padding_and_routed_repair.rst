Run 7: clk_tb tree padding, a second trunk plan, and the first repair on extracted wires
=========================================================================================

Run 7 rebuilt the frozen RTL from synthesis with three flow changes against run 6: the clk_tb tree
padded to the register target in shift mode's interest, the trunk plan re-derived from run 6's routed
trees (its second version), and one repair round at global route instead of two. Its flow scripts were
not committed as they stood; the versions committed with run 8 carry these changes and the fixes below.
All figures are from the flow's own OpenSTA on its own extraction, slow corner with the capacitance 12%
up, fast corner 12% down, one corner per session; 8 threads.

Stage times: synthesis 11 s, placement 77 s, tree 219 s, global route 703 s, detailed route 1,310 s
(0 router markers; 47 antenna nets repaired, then 3, then none).

Routed, before any repair on extracted wires
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - func setup, slow (WNS / TNS)
     - -0.895 / -21.0 (sign-off)
     - -0.982 / -98.7
   * - func hold, fast
     - -0.057 (sign-off)
     - -0.162
   * - shift hold, slow / fast
     - -1.559 / -0.774 (sign-off)
     - -0.056 / -0.162
   * - clk_core insertion delay (limit 3.0)
     - 3.190
     - 3.172 at ``u_offer.hand_q[45]_reg``
   * - register skew (limit 0.6)
     - 0.864
     - 1.123 (2.049 to 3.172)
   * - gates beyond 150 ps of the plan
     - parse, sd, offer
     - parse +0.194, offer +0.194, stats +0.258

Padding the clk_tb tree from 0.37 to 2.32 ns (placement estimate) took the shift-mode hold on the
time-base register to its synchronizers from -1.56 to within 0.2 ns; what is left are the reset ports'
removal checks against the mean register arrival.

Where the skew comes from
-------------------------

Register arrivals by tree root and band (logic column west of the SRAMs; channel 1 between the pinhole
ways, 3 between the offer ways, 4 between offer way 1 and the SD buffer), read on run 7's routed
database::

    BAND u_gate_offer.u_cell C     n=  391 min 2.449 mean 2.525 max 3.172
    BAND u_gate_offer.u_cell D     n=   58 min 2.518 mean 2.902 max 2.972
    BAND u_gate_sd.u_cell C        n=  135 min 2.346 mean 2.645 max 2.791
    BAND u_gate_stats.u_cell C     n=   27 min 2.269 mean 2.654 max 2.824
    BAND u_gate_stats.u_cell column n= 1879 min 2.049 mean 2.190 max 2.586

Every late tail is a gated tree that reaches into a second band. The latest leaf,
``clkbuf_leaf_53_gclk_offer`` in the offer channel, hangs from ``clkbuf_4_6__f_gclk_offer`` in the SD
channel, across offer way 1; the router can cross a strip only through the 20 um gap between its halves
or round its west end, and that one stage took 0.51 ns (0.62 ns on the worst path below). The
placement estimate at the tree stage had the same offer tree at 2.03 to 2.20 ns.

The roots of the ungated lookup and stats trees drove 32 leaf buffers each, four times the library's
fanout limit of 8; sign-off's fanout check found both on run 6. The tree builder had 500 um between
buffers. A trial of the banded tree below at 500 um left nine roots at 16 or 32, and at 200 um three
band roots still drove 16.

First repair on extracted wires (a trial on the run 7 route)
------------------------------------------------------------

The repair stage written for run 7 stopped at its antenna round with::

    [ERROR DRT-0352] Input route guides are congested.

because its incremental global route keeps some congestion at the channel mouths, and the router then
refuses the guides. Its detailed route before that point had finished clean in 3 minutes. It also
repaired on nominal parasitics at both corners, and in functional mode only. The committed stage now
runs four sessions: extraction to a slow and a fast SPEF scaled as the hand-off views are, shift-mode
hold repair with only the shift constraints loaded, the functional repair with its incremental route,
and the antenna repair in a session of its own. On the run 7 route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the repair stage
   * - func setup, slow (WNS / TNS)
     - -0.982 / -98.7
     - -0.788 / -31.6
   * - func hold, fast
     - -0.162
     - +0.016
   * - shift hold, slow / fast
     - -0.056 / -0.162
     - +0.167 / +0.016
   * - router markers, antenna nets
     - 0, 0
     - 0, 0 (5 antenna nets repaired, then 1)

The shift session inserted 37 hold buffers and the functional session changed 55 cells. The repair's
own estimate after its edits read -0.024 ns, since the changed nets had no extracted wires; the
rerouted nets came back at -0.788 ns. The worst path starts at the late offer leaf above::

    Startpoint: u_offer.hand_q[48]_reg
    Endpoint:   u_sd.u_walker.learn_endpoints_q[31]_reg
       0.622    2.758 ^ clkbuf_4_6__f_gclk_offer/X (sg13g2_buf_16)
       0.417    3.175 ^ clkbuf_leaf_53_gclk_offer/X (sg13g2_buf_16)
       ...
      -0.788   slack (VIOLATED)

so 0.77 ns of it is clock skew between the offer tail (3.18 ns) and an SD flop in the logic column
(2.40 ns).

Fixes carried into run 8
------------------------

* Band buffers: each gated clock drives one ``sg13g2_buf_8`` in each band that holds its flops, at their
  centroid, and each band gets a tree of its own. Ungated flops join the nearest ungated tap of their own
  band. Every tree root is padded to the register target.
* 200 um between tree buffers, and any clock buffer left with more than 8 loads has them split by
  location behind new buffers.
* The third trunk plan: the tree stage pads every latency to its target less a routed allowance of
  0.10 ns, since run 7's gates came out 0.07 to 0.21 ns later routed than the estimate that padded them;
  the stats gate's target rises from 0.53 to 0.80 ns, its unpadded routed latency (0.79 ns), which the
  second plan had put under it.
* The repair stage as described above, with up to three antenna rounds.
