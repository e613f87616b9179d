Run C1: CI-like run from an empty build folder
==============================================

Run C1 ran ``bash .ci/run`` on a clean clone of commit 622ea45, with an empty
build folder and an empty HOME, on this machine (15 cores). It took about
25 minutes. Every step passed except the two sign-off function steps, which
failed only because ``signoff/pending`` still listed the mutant figures after
the bench had come to meet them; the row was then removed.

Function
--------

=========  =======================  =============================  ======================
Level      Bench                    Coverage                       Mutants (all, control)
=========  =======================  =============================  ======================
tdec_top   12 runs pass (17 items)  3 of 3 items                   26 of 30, 14 of 20
tdec_lane  12 runs pass (15 items)  17 of 17 items (3 exclusions)  pass
=========  =======================  =============================  ======================

``FIGURE decode_cycles`` is 10,586 at most (goal 12,000). The mutants left at the
top, with the reason no port test shows them: the ingest gap condition (beats
never arrive back to back within spec), the sample buffer's direct ingest path
(the holding register gives the same order), a report-FIFO entry clocked on the
other edge (written half a cycle early, never read before the next edge), and
the test clock into the sample clock multiplexer (acts in SCAN only, while the
lanes' scan outputs are tied low in the RTL).

Placement
---------

=============================  ============================  ===============  ================  ========
Level and stage                Cells                         Area um2         Setup WNS / TNS   Hold WNS
=============================  ============================  ===============  ================  ========
tdec_lane, synthesis           6,354 logic (387 buffers)                      -                 -
tdec_lane, placed              7,476                         141,219 (65%)    -4.963 / -226.2   -0.509
tdec_lane, clock tree, repair  7,836                         150,552 (69%)    -0.339 / -7.42    +0.040
tdec_top, synthesis            34,497 logic (9,866 buffers)                   -                 -
tdec_top, placed               44,614                        3,028,465 (79%)  -5.693 / -3,915   -0.447
=============================  ============================  ===============  ================  ========

Areas include macros; the top counts the eight tiles as macros. The lane's
figure after its tree meets the placed-timing aim (-0.37 ns). The top has no
timing repair before its tree, so its placed figure is before repair. Its worst
path starts at ``mbist_busy`` and runs through the sample buffer's combinational
grant into the canceller's write mask, across five high-fanout nets buffered
with ``sg13g2_buf_1`` chains. The fix is in the RTL: take ``mbist_busy`` out of
the grant path by a registered enable, and register the grants. It is open.

``signoff run --early`` passed at both levels (sdc, constrained, exceptions),
and the floorplan check passed every item: die 2,412.0 x 1,610.3 um (1.498:1),
56.0% utilisation by the floorplan rule, no cell within 20 um of a macro, 13
macros as planned, pins on their edges, five VDD and five VSS TopMetal1 pins on
the north edge, signals on Metal2 to Metal5, 5,286 of 5,387 top flops and 495
of 495 lane flops swapped to scan flops.

Not run
-------

Clock tree and repair at the top, routing, GDS, fill, and every sign-off group
past placement. Scan chains are not stitched yet.
