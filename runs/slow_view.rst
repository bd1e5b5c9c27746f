Slow timing view
================

The slow hand-off Liberty must carry the long-life grade and give the same
port arcs as the block's own timing under the grade. Run M's first slow view
met that only by our own table reader, and only at the constraints' operating
point. These runs rebuilt the view on run M's layout (rebuilt from a clean
clone of commit 44d370b, with the same ``runs/signoff.csv`` figures) and timed
it as a chip would.

Before
------

We timed the view of release candidate 44d370b alone in a one-cell top under
the hand-off SDC, with every derate at 1 as the integration notes ask of the
chip. It differed from the block far more than our table reader had shown::

   scan out           early     32 scan_out[12] rise   2.1736   2.3319   +0.1583  +7.28%
   register port out  early     66 reg_rdata[21] rise   2.7597   2.9088   +0.1491  +5.40%
   Arcs compared: 594, worst mismatch 7.28% of its arc            (ideal slew, 20 fF)

   scan out           early     32 scan_out[12] rise   2.2752   2.5980   +0.3229 +14.19%
   register port in   hold      26 reg_addr[1] rise   0.0379   0.0460   +0.0081 +21.45%
   Arcs compared: 594, worst mismatch 21.45% of its arc           (0.2 ns, 0.1 pF)

156 arcs were more than 1% off at the constraints' point and 191 at the
second one. The early arcs came out late, which is optimistic for hold at the
chip.

Cause
-----

Three faults added up. A timer indexes an output's tables by the whole net,
which is the pin's own capacitance (up to 0.0745 pF on the scan outputs) and
the port's load. The derate script anchored each table at the port load alone,
below the table's first index point, and our table reader made the same
mistake, so the two agreed with each other and not with a timer. Second, the
layout tool's load index has three to five points, and some outputs' delay in
the block bends between them: ``scan_out[12]`` stays at 2.619 ns up to
0.05 pF and then rises by 2.4 ns a picofarad. Third, the reader let the last
of several arcs between the same pins win, where a timer takes the worst.

Fix
---

``make views`` now sweeps the clock slew, the data slew and the output load
one at a time from the constraints' point (8 slews up to 0.6 ns and 9 loads up
to 1.2 pF) in five timing sessions side by side. Every swept table takes the
sweep's points as its own index, output loads count the pin's capacitance, and
each entry is the value at the constraints' point plus the change that each
sweep gives alone. A new step times the finished view in a one-cell top
(``scripts/view_wrapper.py``), and the arcs check compares that with the block
at both points. The table reader now sums the pin capacitance and takes the
worst arc of a kind. The timed check has a bad case in ``tests/cases/views``.

After
-----

On the same layout (``make views`` in 529 s, commit b0def73)::

   derate_view: 594 tables from the sweeps, 0 anchored, 220 shifted, 1 scaled
   view arcs: 594 arcs, worst mismatch 0.01%, 0 outside 1%: PASS   (ideal slew, 20 fF)
   view arcs: 594 arcs, worst mismatch 0.69%, 0 outside 1%: PASS   (0.2 ns, 0.1 pF)

.. list-table::
   :header-rows: 1

   * - figure
     - view of 44d370b
     - view of b0def73
   * - arcs over 1%, constraints' point
     - 156 of 594, worst 7.28%
     - 0, worst 0.01%
   * - arcs over 1%, 0.2 ns and 0.1 pF
     - 191 of 594, worst 21.45%
     - 0, worst 0.69% (``scan_in[12]`` setup)
   * - time of ``make views``
     - 585 s
     - 529 s

What is not covered. The block reports one data edge of each input, so the
other edge's setup and hold tables (220) are shifted with the measured edge
from the layout tool's shape. The sweeps move one variable at a time, so an
arc at a point where several move rests on the sum of their changes, which the
second check point tests at one point only. The typical and fast views are not
compared with the block's timing. We did not find why the block's own arrival
is flat at small loads on some outputs. A timing session that sweeps the
output load from zero gave nothing usable, because it read the arcs script
while we were editing it, and it was not repeated.
