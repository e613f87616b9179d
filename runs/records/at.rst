Trials AT1 to AT4: antenna diodes at the tile's pins
====================================================

Release 1.2's block lists 28 gate shapes over 200 by the kit's antenna deck
made stricter (trial AN1, read with copies counted): six hold buffers behind
tile inputs, at the block, and one flip-flop inside each tile's SRAM. The
trials below build the tile alone (``make route-lane views-lane``, 8 or 10
threads, in a copy of R11's build folder) and test it with
``scripts/checks/tile_pin_antenna.py``.

The probe
---------

``tile_pin_antenna.py`` puts the tile in a probe cell and draws, on each input
pin, a wire of the pin's layer and width running 2,000 um out from the tile's
edge. That is far more metal than any block wire to a tile pin. It then runs
the strict deck (``scripts/antenna_strict.py``) on the probe. Behind a pin
with no diode joined at the pin's layer or below, every gate breaks the ratio
of 200; the check fails when the deck lists any gate. The tile's own gates
are checked by the same run. ``make signoff`` runs it (step 15 of
``scripts/signoff_all.sh``).

Seen to fail: on R11's tile (views of run R11), 306 gate shapes behind 207
input pins, and the SRAM's flip-flop at 215.3 (3 threads, about 3 min).

Trials
------

The commit message of 8b145cf calls AT2 and AT3 "T2" and "T3"; those names
are taken by older trials.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Probe
   * - AT1
     - an ``sg13g2_antennanp`` per input pin, added before global route at
       the pin and legalised by detailed placement
     - not run (AT2 adds one step)
   * - AT2
     - AT1, and the tile's antenna repair run once at a 36% margin whatever
       the check at 200 says
     - 6 shapes: two hold-buffer and input-buffer gates behind ``bc_sum[81]``
       and ``bc_sum[13]`` (5,613.7 and 3,396.6: no diode joined), and the
       SRAM's flip-flop (213.7)
   * - AT3
     - diodes placed with the rows, fixed, in line with each pin, and
       connected before global route (``flow/scripts/pin_diodes.tcl``); a
       diode also at each SRAM input whose own wiring is 10 or more; AT2's
       repair at a margin dropped
     - 2 shapes, one gate with no diode joined: 206 of 207 inputs had a
       diode. The input without one was, by reasoning, ``scan_in``, which has
       no load until the scan chain is stitched
   * - AT4
     - AT3, with a diode placed at every input, loads or not, and removed
       before global route where an input has no load
     - pass: 0 shapes behind 207 pins; 228 diodes connected, 1 removed
       (the SRAM's ``A_DLY``, on a tie cell)

What the trials showed
----------------------

- In AT2 the legaliser moved the diodes of ``bc_sum[81]`` and ``bc_sum[13]``
  16 um and 24 um from their pins, and the router joined them through Metal5.
  Only a diode in line with the pin, placed before the logic, is joined low.
- The router's check reads 160.9 at Metal3 on the SRAM's ``A_BIST_ADDR[6]``
  net; the SRAM's own wiring adds 54.1 (its LEF's ``ANTENNAMAXAREACAR``).
  ``repair_antennas -ratio_margin 36`` did not take that net in AT2: the
  margin did not reach it. A diode beside the pin did (AT3, AT4).
- The kit's 256x32 SRAM has 24 inputs whose own wiring is 10 or more
  (address and control, up to 70.2); the data and bit-mask pins are under 10.
  The block's 256x64 SRAM has 22 such inputs, clocks aside. The block's flow
  places diodes the same way at its 27 inputs and its SRAMs' 110 such pins
  (run R12).
- AT4's tile after its ECO (flow's extraction): setup +0.456 ns, hold
  +0.032 ns. The abstract carries, on each of the 207 inputs,
  ``ANTENNAGATEAREA`` (the gates behind the pin) and ``ANTENNADIFFAREA``
  (its diode, 2.0154 um2), from ``flow/scripts/lef_antenna.py``. Outputs
  carry no diffusion area: the strict deck does not credit a driver that
  only a higher metal joins, so the block protects the gates that a tile
  output drives itself (``flow/scripts/tile_diodes.tcl``).
