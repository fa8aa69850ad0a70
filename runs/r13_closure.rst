Run r13: closure run from a clean checkout
==========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record -j2`` on a clean clone of
commit 96d4a0b, in an empty build folder: the flow of commit 8e4d14e
(chain order that keeps the scan_in port buffers, late port registers
one buffer up the tree, 8 ps more hold margin from the inputs, a 295 ps
slew bound in the ECO) and the GDS of commit 96d4a0b (SRAM macro cells
left empty). Its results are in the sections after the trials.

Trials before the run
---------------------

These ran on the databases of the run r10 build (flow of commit
428183d) and on run r11's final database, beside the run's early
stages.

DRC at the macros' pin edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r11's 192 M4.S.2 and 26 M4.W.5 markers stand in columns along the
macros' pin edges. Read in sign-off's window ``window93.gds`` at
x = 148.42, y = 86.5 um, every shape at the marker belongs to the macro
cell ``fakeregfile_128x64``, which the GDS stream had filled from the
macro's LEF abstract:

::

   40/251 fakeregfile_128x64 (140.148,86.496;148.412,86.592)   supply strap of the LEF
   40/2   fakeregfile_128x64 (148.436,86.496;148.46,86.52)     signal pin, 24 nm wide
   40/0   taree              (148.448,86.496;150.429,86.52)     routed M4 onto the pin

The 24 nm between the strap and the pin is the M4.S.2 marker (40 nm
needed), and the 24 nm pin is the M4.W.5 marker (44 nm) where no wire
covers it. Both shapes are the kit's abstract, not metal of the block.
The kit ships no layout for these macros, so the stream now leaves the
four macro cells empty (flow/stream.py), as black boxes that chip
assembly replaces with the SRAMs' own layout.

Run r11's final DEF streamed so, with ``signoff run --only drc,lvs``
(own output folder):

::

   PASS  lvs          7 of 7 items passed, 256 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64, fakeregfile_128x64, fakeregfile_32x46
   PASS  drc          3 of 3 items passed, 576 s
           note: the deck ran on 116 of the die's 578 windows; --seed draws others
           note: 44616 markers lie in 17 rules that stock blocks break too, and are not judged

RTL comparison and the scan chain order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial r12 found that sign-off's ``rtl`` check fails from the clock tree
database on, and passes on a clock tree stage without its chain order by
leaf clock net. Starting from trial r12's clock tree database without
repairs (which fails the check), an OpenROAD script rejoined each
flop's SI pin to the net that fed it in the placed database (traced back
through buffers), on some chains only, and changed nothing else. Each
copy then went through ``signoff run --only rtl`` (own configuration
copy and output folder):

.. list-table::
   :header-rows: 1

   * - SI pins of the placement order restored on
     - SI pins rejoined
     - rtl
   * - none (trial r12)
     - 0
     - fails: ``out_count[1]``, 2,886 registers, 4 macro inputs; 53 RTL registers without a partner
   * - all eight chains
     - 13,201
     - passes, 7 of 7 items
   * - chains 0 to 3
     - 6,586
     - passes, 7 of 7 items
   * - chains 4 to 7
     - 6,615
     - passes, 7 of 7 items

The copies differ from the failing database only in which net feeds
each SI pin. No register reads an SI pin while ``scan_en`` is 0, which
is how the comparison holds it ([[inserted]] in signoff/taree.toml), and
equiv proves the final netlist equal to the synthesis netlist in runs
r10 and r11. The comparison's verdict changes with a change that cannot
change the function, and not with the number of chains reordered: the
check cannot serve this design's chain order. Its row in signoff/pending
now starts with 'tool:'.

The own check that stands in, ``make check-logic`` (scripts/dump_logic.tcl
and scripts/check_stage_logic.py, part of ``make signoff`` since the
commit that adds it, later than the run), holds a later database's logic to the placed database's,
the last one that the comparison passes (trial r12): every logic
instance with the same cell function and the same source on every input
but SI (traced through buffers, delay cells and inverters), or the same
sources on pins that its Liberty function lets swap; the same clock
gates and port above every clock pin; the same source for every output
port; and every new logic instance a clone of an old one. On the
databases of the r10 build:

::

   placed.odb against trial r12's clock tree database without repairs:
   check_logic: 66244 reference and 67248 new logic instances, 1004 clones, 13193 scan inputs rewired, 0 cells with swapped equivalent pins, 16229 clock pins, 90 ports
   check_logic: PASS, the new database has the reference's logic, scan inputs aside
   placed.odb against run r11's final database:
   check_logic: 66244 reference and 67248 new logic instances, 1004 clones, 13193 scan inputs rewired, 1 cells with swapped equivalent pins, 16229 clock pins, 90 ports
   check_logic: PASS, the new database has the reference's logic, scan inputs aside

The one swap in run r11 is ``_144708_`` (OA211), whose B and C inputs
changed places. Three faulty copies of the clock tree database
(tests/logic_faults.tcl) each fail it:

::

   FAULT=data:  check_logic: _147292_/D reads _133071_/Y, read _145917_/Y ... FAIL, 2 differences in logic
   FAULT=pins:  check_logic: _079374_/A1 reads ~_079372_/Y, read _079370_/Y ... FAIL, 2 differences in logic
   FAULT=clock: check_logic: clock pin u_mtf.ahead_select\[63\]_reg/CLK is clocked by GATE:u_mtf.g_bank\[5\].u_gate.u_cell clk, was GATE:_147036_ clk ... FAIL, 1 differences in logic

What the own check does not cover: it compares structure, so it says
nothing about the placed database against the RTL, which rests on
sign-off's comparison of the placed database in trial r12 and on equiv
in every sign-off run; and a swap of pins whose function is the same
only under conditions that never arise would be reported, not passed.
