Revision B routing
==================

Revision B's first layout, BP1, was built by ``make revb-eco`` at commit
be491b1 from the first RTL patch (per-quarter far bounds in every row, 46,259
cells) in the base outline. Placement met timing (+0.85 ns at ss), but the
first global route stopped the routing stage:

.. code-block:: text

   [WARNING GRT-9012] 21% of the die asks for more than detailed routing can fill,
   up to 327% near (1559.4, 483.0) um. With 10532 tracks over 115% and 5598 gcell
   edges short of free tracks (0.9 tracks a crowded gcell), it is unlikely to close
   [ERROR GRT-0116] Global routing finished with congestion.

The base layout P5 had 11% of the die over, 1,166 tracks over 115% and no gcell
edge short of free tracks. The congestion map put the overflow in the band
between the bank rows (x 800 to 1600 um) and at the mouths of channels A and
C. The placer's least feasible density had risen from 0.51 to 0.60, so with a
target of 0.62 it had almost no room to spread cells away from congestion.

Global route trials
-------------------

Each trial placed the design, built the clock tree and ran one global route,
with six threads and outside the committed flow. Edges short are gcell edges
with more wires than free tracks, which fail the routing stage.

.. list-table::
   :header-rows: 1
   :widths: 8 44 10 12 10

   * - trial
     - change against BP1
     - die over
     - over 115%
     - edges short
   * - X1
     - layer adjustments met2 0.25, met3 and met4 0.05, on BP1's placement
     - 25%
     - 8,428
     - 1,600
   * - X2
     - placement density 0.72
     - 23%
     - 6,826
     - 3
   * - X3
     - X2 and 6 um strips above and below the bank rows
     - 23%
     - 7,096
     - 5
   * - X4
     - X2 and layer adjustments met2 0.30, met3 and met4 0.10
     - 24%
     - 6,154
     - 3
   * - X5
     - X2 and one site of padding on every selector cell
     - 23%
     - 15,782
     - 1,482
   * - X6
     - X2 and gaps 76:50:148:50:76 (wider channels A and C)
     - 24%
     - 8,948
     - 0
   * - X7
     - X6 and X4's layer adjustments
     - 24%
     - 8,789
     - 0

Every trial still ended with congestion. Headroom in placement density helped
most, while more tracks, wider channels, a taller band and a sparser selector
helped little or made it worse. We concluded that the first structure used
too much of the band and rewrote the rows (design plan, Revision B). The new
rows keep one window per row and compare positions moved into their frame,
which gives 41,190 cells.

.. list-table::
   :header-rows: 1
   :widths: 8 44 10 12 10

   * - trial
     - change
     - die over
     - over 115%
     - edges short
   * - Y1
     - new rows, base settings (density 0.62, utilization 45.7%)
     - 13%
     - 8,539
     - 839
   * - Y2
     - new rows, density 0.66
     - 18%
     - 4,985
     - 0
   * - Y3
     - new rows, density 0.70
     - 17%
     - 6,778
     - 97

Y2 was the only trial whose global route ended without congestion. Its target
keeps the base's ratio between target and least feasible density (0.62 to
0.51, and 0.66 to 0.54), and the flow patch of revision B sets it.

The committed flow at eight threads then placed the design a little
differently from Y2, and its first global route stopped again (BP2 at commit
bf69ebc): 1,320 gcell edges short, and a warning that 1,459 nets had to cross
the band's edge east of channel B over 1,148 tracks. We counted the nets that
cross that edge in the placed design: 686, against 651 in the base, so the
demand had hardly grown. Global routes on BP2's placement then showed that the
router had given up early on its estimate:

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 10

   * - trial
     - global route on BP2's placement
     - over 115%
     - edges short
   * - GA
     - layer adjustments met1 0.40, met3 0.10, overflow allowed
     - 5,818
     - 3
   * - GB
     - met1 0.35, met2 0.30, met3 0.05, met4 0.10, overflow allowed
     - 6,103
     - 2
   * - GC
     - base adjustments, overflow allowed, 150 rounds
     - 4,985
     - 0, no overflow left
   * - GE
     - base adjustments, 150 rounds, overflow not allowed
     - 8,511
     - 1,320, stopped

Revision B's routing stage therefore runs its first global route with
overflow allowed and 150 rounds, and stops instead when detailed routing
leaves any violation. BP2 routed that way: the global route left no overflow,
the repairs' incremental route left 8 edges short, and detailed routing went
from 31,895 violations in its first pass to 0 in its tenth (base: 16,169 to
0 in four). Setup was +0.15 ns at ss and hold +0.08 ns at ff in the flow's own
reports. Sign-off of BP2 is run BR1.
