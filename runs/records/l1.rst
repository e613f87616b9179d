Trials L1 and L2: the block ECO's last round
=============================================

Run R12 (``runs/records/r12.rst``) left three misses at the block after its
ECO: 175.12 ps of clock slew at 6 registers at the typical corner (limit
150 ps), ``u_sbuf.gen_mem[2]`` ``A_DOUT[51]`` at 64.13 fF (limit 64 fF),
and one scan input at 200.8 by the strict antenna deck. These trials read
their causes on R12's databases and try a last ECO round on R12's round-4
database (``/var/cache/tdec/r12/tdec_top/eco4.odb``), with sign-off's
extraction of it (``eco5_parasitics``). That round is the shift-mode hold
round of the block's ECO (round 5) with ``TDEC_ECO_LAST=1``. R12's own
round 5 changed nothing, so its output equals round 4's, and a clean run of
the new code gives round 5 the same input. 12 threads, as in ``make
signoff FLOW_CORES=12``.

Causes, read on R12's final database
------------------------------------

- Clock slew: ``clkbuf_5_0_0_sample_clk``, an ``sg13g2_buf_16`` at (1,029,
  924) um, drives 6 ``u_ingest.pin_data`` registers at x = 21 to 29 um:
  200 fF of wire over about 1,000 um. ``flow/scripts/clock_reach.tcl``
  buffers far registers after the tree, but it left alone a net whose
  registers were all far (it took the 2 far registers of
  ``clknet_5_1_0_sample_clk`` and 5 other nets in R12).
- ``A_DOUT[51]``: its one load, ``dout[51]``'s register, lies 195 um from
  the pin (review finding FR-5). The ECO's macro-pin rule buffers an SRAM
  output only over its limit in the round's own view. Round 4 read it
  under; round 4's rerouting brought it to 64.13 fF. Setup on the path was
  +0.815 ns.
- Antenna: the router's own count (``check_antennas -verbose``) gives the
  register's ``SCD`` pin, on ``u_sbuf.gen_mem[0].u_mem.dout[28]``, a
  cumulative ratio of 198.37 on Metal2 against 200, with no diffusion
  credit there. The strict deck reads 200.8. On R12's round-4 database 25
  gate pins lie over 90% of the kit's ratio by the router's count.

The last round (``flow/scripts/eco.tcl``, ``TDEC_ECO_LAST``)
------------------------------------------------------------

- ``clock_reach.tcl`` with ``TDEC_CLOCK_REACH_WHOLE=1``: nets whose
  registers all lie beyond 250 um of the driver get a buffer too, near the
  registers (cell and reach as at the tree).
- Each SRAM output whose load at the slow corner, by sign-off's extraction,
  is over 0.0576 pF (90% of 0.064 pF) gets an ``sg13g2_buf_4`` at the pin.
- After the round's routing: a diode (``sg13g2_antennanp``) at each gate pin
  whose cumulative ratio is over 90% of the kit's plain ratio, by the
  router's count; the diodes are legalised with every other cell locked and
  routed.
- The round's hold repair in shift mode follows the new clock buffers.

Trial L1 (commit 1ac9d02, ``/var/cache/tdec/l1``)
-------------------------------------------------

The round's antenna step was ``repair_antennas -ratio_margin 10``.

- ``clkfix_0`` took 6 registers of ``clknet_5_10_0_sample_clk`` at (24.8,
  967.0) um and ``clkfix_1`` the 6 of ``clknet_5_0_0_sample_clk`` at (25.2,
  899.1) um.
- 10 of 320 SRAM outputs were over 0.0576 pF and got a buffer: 57.92 to
  64.13 fF.
- The hold repair found 6 endpoints and inserted 6 buffers.
- ``repair_antennas -ratio_margin 10``: "Found 0 antenna violations"
  (GRT-0012). The margin did not reach the pin at 198.37 of 200, as trial
  AT2 found for an SRAM net (``runs/records/at.rst``).
- The round stopped at its closing extraction with an error from a script
  line edited while it ran (the script was changed in place for L2). Its
  database is not used.

Trial L2 (commit 26b028e, ``/var/cache/tdec/l2``)
-------------------------------------------------

The antenna step is the diode rule above. The script ran from a checkout
that nothing changed while it ran (``/work/l1``).

- Clock and SRAM outputs as in L1: 2 clock buffers, 10 output buffers, 6
  hold buffers.
- 25 diodes at gate pins from 180.17 to 198.61 of 200, the ``SCD`` pin at
  198.37 among them (Metal2 to Metal4). ``check_antennas`` then found 0 net
  violations.
- Time on a loaded machine (load 25 on 15 cores): first detailed route
  779 s, the diodes' detailed route 850 s, 1,648 s in all. Its own view
  after: setup +1.926 ns, hold +0.031 ns (flow's extraction; the block's
  ECO view is known to be optimistic).

The round's database then went through the flow's fill, report and GDS and
``flow/scripts/fill.py`` in a copy of R12's build (``/var/cache/tdec/l1r``)
by ``/var/cache/tdec/l2/finish.sh``, and sign-off ran on it::

    signoff run signoff/tdec_top.toml --only parasitics,slack,clocks,electrical,antenna,routing,placement,structure,equiv,grid -j 4 --out /var/cache/tdec/l2/so_top

10 of 10 checks passed (SIGNOFF PARTIAL, only those run):

- ``clocks`` 16 of 16: worst clock slew at the typical corner 71.784 ps
  (``u_ingest.follow_count[3]``), 0 of 5,735 pins over 150 ps (R12:
  175.12 ps, 6 over).
- ``electrical`` 19 of 19: worst load at the slow corner 57.53 fF
  (``gen_mem[1]`` ``A_DOUT[53]``) against 64 fF (R12: 64.13 fF).
- ``slack`` 39 of 39: setup +0.04379 ns (functional, slow corner; R12
  +0.047 ns), hold +0.029521 ns (shift, fast corner; R12 +0.030 ns).
- ``antenna``, ``routing``, ``placement``, ``structure``, ``equiv``,
  ``grid`` pass.

Strict antenna deck on the filled GDS (``make antenna-strict
FLOW_CORES=3`` in ``/work/l1``, about 23 min on the loaded machine):
pass, 0 gate shapes over 200 with copies counted (R12: 1 gate at 200.8).

Decision
--------

The last round goes into run R13, which starts from an empty folder at
commit 26b028e. R13 repeats R12 up to the block's ECO if the flow is
deterministic at 12 threads, as release 1.2's repeat was; its last round
then starts from the same database as L2.
