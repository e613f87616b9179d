Trial T3: a buffer after the tile's bank compare
================================================

Run R2's tile sign-off was open on one item: setup -0.0137 ns at
slow_1p08V_125C, 1 of 3,175 endpoints. The path is the bank's memory-test
compare: the macro's ``A_DOUT`` at 5.39 ns, ``_11662_`` (inv_4), ``_11663_``
(nand4_1) driving 57.4 fF with a fanout of 1, ``_11664_`` (nor2_1), then
``u_bank.u_bank.byte_zeros[1]``. The nand4_1 stands at (36.5, 275.9) um and
the nor2 at (256.8, 249.5) um: 246 um of wire (54.7 fF) against a 2.8 fF
pin. The nand4_1 takes 0.914 ns into it, with a 1.05 ns slew. The kit has no
stronger nand4. R2's ECO could not buffer it: its second setup pass stopped
with RSZ-0075 on ``_11662_/Y`` and ``A_DOUT[9]``.

Trial T3 adds a general buffering step to the ECO and runs the tile's ECO,
fill, GDS, views and sign-off again from R2's routed database. Build folder
``/var/cache/tdec/b3_tile`` (a copy of R2's ``tdec_lane``), 4 threads.

The change
----------

``flow/scripts/eco.tcl``, procedure ``eco_wire_buffers``, run between the
first setup pass (sizing, pin swaps, cloning, load splitting) and the second
(sizing, pin swaps, buffering):

1. It takes the worst endpoints still under the setup margin (0.25 ns), at
   most ``TDEC_ECO_WIRE_BUFFERS`` of them (default 4; 0 turns the step off).
   The block runs the same script, so it gets at most 4 buffers.
2. On each endpoint's worst path, data stages only, it picks the stage with
   the most wire whose net has one load, no port, is a signal and not
   dont_touch, and whose wire capacitance is at least 20 fF and three times
   its pin's.
3. The buffer's size (``TDEC_ECO_WIRE_BUFFER_CELLS``, default buf_2, buf_4,
   buf_8) and its place on the line from driver to load minimise the two
   stages' Elmore delay: Liberty's drive resistances and pin capacitances,
   the net's own wire capacitance per um (sign-off's extraction), the flow's
   wire resistance. No buffer goes in where the Elmore delay does not fall.
4. ``insert_buffer -net ... -location ...`` puts the buffer after the
   driver. The two nets are then estimated from placement, as every net that
   the repair changes. If the endpoint's slack does not rise, the buffer is
   removed again (``remove_buffers`` with its one name). Each step is logged
   (FLW-0061 to FLW-0066).
5. The ECO's list of changed nets routes both nets again; the new cell is
   legalised with the other new and resized cells.

The step was first tried by hand on R2's final database with sign-off's
SPEF. At a margin of 0.25 ns it buffered three endpoints (the bank compare
and two of the rotator's, then at +0.133 and +0.170 ns). A second call found
the rotator's new buffer and gave up on it, since the Elmore delay would not
fall.

The run
-------

Commands, in the worktree on commit 71492d0 (first run) and 9df3699 (repeat)::

    cp -a /var/cache/tdec/r2/tdec_lane /var/cache/tdec/b3_tile/
    make route-lane FLOW_CORES=4 -o $PWD/build/tdec_lane/routed.odb
    signoff run signoff/tdec_lane.toml -j 4 --out /var/cache/tdec/b3_tile/so_t3
    make views-lane FLOW_CORES=4 -o $PWD/build/tdec_lane/routed.odb -o $PWD/build/tdec_lane/final.odb

The commit after the trial (9df3699) only wraps the step's call in
``catch``, as the second setup pass is wrapped: an error in the step then
gives a warning (FLW-0067), and the ECO goes on. The same three commands
were run again on 9df3699, with ``signoff/pending`` already edited
(``/var/cache/tdec/b3_tile/so_t3c``). The ECO log matched line for line
(timestamps aside). The netlist and the four views were byte-identical to
the first run's. The GDS kept its size (8,206,408 bytes) and differed only in the
minute and second fields of its library and cell dates. Sign-off gave the same
figures and SIGNOFF PASS.

The route-lane stage took 2 min 59 s, with sign-off's extraction of the
routed database. The views took 1 min 52 s and sign-off 8 min 34 s.

The ECO log (R2's in brackets):

- Before, on sign-off's extraction of the routed database: setup -0.079 ns,
  TNS -0.168 ns, hold +0.022 ns (the same).
- First setup pass: 40 cells resized, pin swaps on 33, 1 endpoint left under
  the margin at +0.045 ns (the same).
- Wire buffers: ``byte_zeros[1]/D`` at +0.045 ns, ``_11663_`` nand4_1 into
  54.7 fF (245 um, load 2.9 fF). A buf_4 went in at the driver's end
  (0% of the way), Elmore delay 0.960 to 0.163 ns, slack +0.409 ns in the
  repair's view. 1 buffer for 1 endpoint.
- Second setup pass: no setup violations found (R2: RSZ-0075 twice, 2 pin
  swaps).
- Hold: 6 hold buffers (6). 46 new or resized cells (45), 161 nets to route
  (156). Detailed route 267, 80, 63, 0 violations (272, 86, 52, 0), 0
  antenna violations. Written at 138 s on 4 threads (100 s on 10).
- After, on the flow's extraction: setup +0.358 ns (+0.089), hold +0.049 ns
  (+0.049), no slew or capacitance faults.

Sign-off
--------

``signoff run signoff/tdec_lane.toml -j 4`` (``/var/cache/tdec/b3_tile/so_t3``),
with R2's pending rows: 28 checks passed. ``slack`` failed only on its
pending row: "nothing fails under the pending row tdec_lane:slack: remove
the row". The row was then removed from ``signoff/pending``. The same command
was run again on the same database (``/var/cache/tdec/b3_tile/so_t3b``, 4 min
43 s)::

    PASS  slack        42 of 42 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS tdec_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``record`` passes because the figures stay within its tolerances of R2's
recorded ones (setup +0.12455 ns, recorded as -0.013718, within 0.146 ns).
``lock`` is not applicable in this worktree, because no lock folder lies
beside it.

=====================  ===================  ===================
Figure                 R2                   T3
=====================  ===================  ===================
setup, slow corner     -0.0137 ns           +0.1246 ns
worst setup path       bank compare,        ``broadcast_valid_q``
                       ``byte_zeros[1]``    to ``u_rotate.sum_q[16]``
hold, fast corner      +0.0307 ns           +0.0307 ns
cell area              1.0683e5 um2         1.0684e5 um2
wire length            3.1605e5 um          3.1608e5 um
power (peak workload)  3.351 mW             3.351 mW
timed endpoints        3,175                3,175
=====================  ===================  ===================

``byte_zeros[1]/D`` itself reads +0.412 ns on sign-off's slow SPEF of the T3
database. That figure comes from an OpenROAD session on sign-off's SPEF and
the func SDC, not from the sign-off report, which lists only the worst path.
The buffered stage is at +0.679 ns. The buffer's net is now 39.6 fF. The
path's worst branch goes through the other nand4 (``_11658_``, behind an
inv_1 that drives 93.8 fF).

Views
-----

``make views-lane`` wrote the tile's views again from the T3 database. They
are compared here with R2's (``/var/cache/tdec/r2/tdec_lane/views``):

- ``tdec_lane.lef``: byte-identical.
- ``tdec_lane.slow.lib``, ``.fast.lib``, ``.typical.lib``: not
  byte-identical. There are 930 to 965 changed lines of 8,711 in each, and
  every change is a table value. Only 9 pins move by more than 1 ps:
  setup arcs of ``lane_offset[0..4]`` by up to 4.8 ps (slow), 2.2 ps
  (fast) and 3.8 ps (typical); setup and hold of ``bc_sum[24]`` and
  ``exclude`` by up to 3.0 ps (slow and typical). The largest hold changes
  are ``exclude`` -2.8 ps and ``bc_sum[24]`` +2.2 ps (slow). No fast-corner
  hold arc and no clock-to-output delay moves by 1 ps or more.
- ``tdec_lane.v`` and ``tdec_lane.gds``: changed (one buffer, its net, and
  renumbered repair nets).

The block's placement stamp hashes the LEF and the three .lib files. A
block build with these views therefore starts again from placement. It
cannot keep R2's block stages.

Open
----

- The recorded figures (``signoff run ... --record``, ``runs/signoff.csv``)
  are for the main session to write from its own run.
- The block's row ``tdec_top:levels`` still names the tile's R2 sign-off.
  It is left for the block's next sign-off.
- The step has not run on the block. There it takes the 4 worst endpoints.
  Trial CB1 found the block's worst path to be the same kind of stage (a
  nor4_1 into 397 fF, fanout 1). Each buffer adds two nets to the block's
  reroute.
- The keep-or-remove test compares the endpoint's slack on sign-off's SPEF
  (before) with the placement estimate of the two new nets (after). The
  estimate reads about 20% low against sign-off's extraction (0.173 against
  0.22 fF/um here). The 0.25 ns margin still covers that.
