Run 8: one tree per band, and the routed repair made safe
=========================================================

Run 8 took run 7's stitched database through the clock tree stage with band buffers (one tree per
band below each gate), 200 um between tree buffers and the fanout split, with version 3 of the trunk
plan, then global and detailed route at 8 threads, and then served as the test database of the
post-route repair stage through four trials. Its flow scripts were those of commit db14ace and the
two commits after it, as each trial is marked below. Figures are from the flow's own OpenSTA on its own
extraction, one corner per session.

Tree and global route
---------------------

The tree stage put 16 band buffers below the six gates (stats in four bands, sd, offer in three,
parse, lookup, insert in two). At 500 um between buffers nine tree roots still drove 16 or 32 loads;
at 200 um three did, and the split took them to 8. Placement estimate after the tree: setup
+0.102 ns at the slow corner, hold +0.081 ns at the fast corner, tree means 2.21 to 2.55 ns.

At global route the repair strung two chains of 24 and 25 ``sg13g2_buf_1`` on one SD walker path::

    0.225    6.750 ^ rebuffer29480/X (sg13g2_buf_1)
    0.162    6.911 ^ rebuffer29479/X (sg13g2_buf_1)
    ...      (23 more)
   -0.722   slack (VIOLATED)    u_sd.u_reader.bytes_q[82]_reg to u_sd.u_walker.entry_expiry_q[4]_reg

which left -0.722 ns (TNS -1.27 ns, three endpoints), against -0.226 ns in run 7. Fix: the repair now
removes rebuffer chains of three or more outside the incremental route (inside it,
``remove_buffers`` stops with GRT-0703) and repairs those paths by sizing.

Detailed route: 0 router markers; 56 antenna nets repaired, then 3, then none.

Routed clock, before any post-route pad
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - insertion delay (limit 3.0)
     - 3.172
     - 3.032
   * - register skew (limit 0.6)
     - 1.123
     - 0.927 (2.104 to 3.032)
   * - gates beyond 150 ps of the plan
     - parse, offer, stats
     - none (lookup -0.019 to offer +0.115)

Every band now lies within about 0.1 ns of its own mean, but the band means spread from 2.11 ns
(18 stats flops in the pinhole channel) to 2.98 ns (58 offer flops in the SD channel, fed across
offer way 1), read on the routed database::

    REGION clock_band_offer_channel4    n=   58 min 2.963 mean 2.980 max 3.032
    REGION clock_band_offer_channel3    n=  392 min 2.768 mean 2.825 max 2.883
    REGION clock_band_insert_channel1   n= 1377 min 2.690 mean 2.759 max 2.835
    REGION clock_band_sd_channel4       n= 1365 min 2.717 mean 2.751 max 2.796
    REGION clock_band_stats_channel1    n=   18 min 2.104 mean 2.113 max 2.148

With the register target at 2.35 ns and pads that only add delay, the late bands cannot come down.
The trunk plan's fourth version (committed before run 9) moves the register target to 2.75 ns, the
latest band that no gate pad delays (SD), and takes the pads off the parse, insert and offer gates.

Post-route repair trials on this route
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Result
   * - 1 (db14ace)
     - shift session, functional session, antenna session
     - stopped: ``remove_buffers`` inside the incremental route, GRT-0703
   * - 2 (db14ace, chains removed first)
     - pads to version 4's 2.75 ns in the functional session, after the shift hold repair
     - register skew 0.415 ns (pass), insertion 3.030 ns (the offer band above, padded by version 3);
       func setup -0.684 ns (TNS -32.0), func hold +0.037 ns, shift hold -0.094 / -0.098 ns on the
       reset ports; one antenna net at 219 against 200 after three rounds
   * - 3 (ad4404f)
     - pads before the shift hold repair, two functional rounds at a 1.0 ns slope, antenna margins
       10, 30, 50%
     - stopped by hand after round 2 read -11.127 ns: round 1 had upsized
       ``u_sd.u_walker.learn_endpoints_q[91]_reg`` and the legalizer moved it 224 um, across offer
       way 1, so its D net came back with 0.608 pF and a 9.0 ns slope
   * - 4 (905d0df)
     - flops and latches dont_use in the routed repair, clock buffers dont_touch, legalization within
       60 x 20 um (200 x 40 um where that fails; two hold buffers needed it)
     - see below

A dont_touch on the registers was tried first and stopped hold repair at their pins (RSZ-3009).

The worst path of trial 2 starts at the insert gate's enable flop, which stands beside its gate in the
pinhole channel and also feeds the counters in the logic column through an ``sg13g2_inv_1`` and a
``sg13g2_buf_1`` that took 0.9 ns each on the routed wire; the 1.0 ns slope limit of trial 3 is aimed
at such nets.
