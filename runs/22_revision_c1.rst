Revision C1, first steps
========================

Revision C1 is to fix the latency miss behind a dropped packet in revision
C's metal. This record holds what has been done so far: the cause, the RTL
fix as a second patch, its seed runs and synthesis, and a first try of the
spare search. No layout work has started.

Cause
-----

We probed the read side in a copy of the patched sources and ran
``largest_packet`` at seed 8 in the simulator (run c1-trace-1). A
9,216-byte packet was leaving, two short packets were queued behind it,
then a 9,217-byte packet that the ingress cut, then a 17-byte packet that
starts in segment 1 of the drop's last beat:

.. code-block:: text

   trace in  cycle 2389 packet 63: 9217 bytes from segment 0
   trace in  cycle 2389 packet 64: 17 bytes from segment 1
   trace out cycle 2395 packet 62: segment 1, latency 151
   trace out cycle 2401 packet 64: segment 1, latency 12

In cycle 2394 the step over the marked drop read packet 64's first row
(row 165), and it was staged by cycle 2396. In that cycle the drop became
the head, still waiting for its record, with its own first beat not in
R2, because the staged row was packet 64's. The read for a marked head
that waits (``look_second``) asked for the head's first beat in R2, so the
read side fell back to the row of the next beat needed and read the drop's
own row (93) over the staged one. The record came in cycle 2397, and the
skip's read of row 165 again fell on a write slot, so it issued only in
cycle 2398 and packet 64 left a cycle late.

Fix
---

``look_second`` no longer asks for the head's first beat in R2. A marked
head is never sent, so its own rows are never needed, and the next
packet's first row is read while its record is awaited. The change is one
term of one condition, in ``eco/latency_after_drop.patch``, applied after
the largest-packet patch to a copy of its sources (``make c1-sources``).

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Result
   * - c1-seeds-0, the three new tests of the functional ECO at seeds 1 to
       60 in the simulator
     - revision C's
     - 177 of 180 pass; ``largest_packet`` fails at seeds 8, 23 and 47, 12
       cycles each
   * - c1-seeds-0, the same
     - fixed
     - 180 of 180 pass

The same seeds have not run in Verilator, and no make target runs them
yet. The latency test has no directed cases yet.

Synthesis
---------

``make c1-synth`` (c1-synth-1) gave 59,277 cells, 11,040 of them
registers, with the clock met by 16 ps in the estimate. Its latest path
runs from ``head_seq[0]`` to ``addr_in[6]`` of column 0's macro, as in
revision C's synthesis.

First spare search
------------------

``flow/eco_spares.py`` simulates revision C's routed netlist and the fixed
synthesis on the same random register and port values and looks for gate
inputs that, tied to a constant, give every register, macro and port input
the fixed value. Run c1-search-1 found 89 inputs that differ: the 64 macro
address pins, the nine ``read_row_issued`` registers, and the 16
``scan_out`` ports, which differ only because scan is inserted in layout.
Tied one pin at a time, the search could not mend the 73 inputs of the
read side. The script now leaves ``scan_out`` out and tries the loads of
one net together, which has not run yet.

Reading the routed netlist shows why one pin is not enough. The inverted
output of ``preloaded`` drives two copies of the ``look_second`` term, an
OR4 (``_091592_``) and an OR3 that repair remapped (``remap23658``), and
both feed the OA22 ``_095460_`` ahead of the read address. Both inputs
must be tied low together. A tie in place of a net adds no gate to the
address path and takes an input off it.

Not done
--------

The grouped search and its proof, the spare count within reach, the ECO
stage, the level's configuration, sign-off, hand-off, CI and the release
of revision C1 are all still to do.
