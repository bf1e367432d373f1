Sizing the array from the first synthesis
=========================================

The brief plans about 38,000 cells and accepts 12 to 16 pairing rows once
trial synthesis reports the area. We synthesized the full RTL flat at the ss
corner with registers kept (``make synth``).

.. list-table::
   :header-rows: 1

   * - run
     - rows
     - cells
     - registers
     - cell area (um2)
   * - S1
     - 16
     - 41,488
     - 9,323
     - 432,223
   * - S2
     - 12
     - 39,833
     - 8,625
     - 401,653

A row costs about 900 cells, and the count tables of the write combiners
cost about 1,770 cells each against the 1,300 that the plan allowed. With 16
rows the design is 9% over the plan, and 12 rows, the least accepted, come
nearest at 4.8% over. We took 12 rows and neither padded nor cut the design
further. Slot 3 of each quarter then has no row, and its stubs are counted in
``UNSERVED_COUNT``.

S2's worst path by synthesis's layout estimate runs from the register copy
of ``SHIFT_B`` to the projected upper bound of row 11, arriving at 11.797 ns
against 11.887 ns required (0.09 ns to spare).

Not checked here: the unit figures credit logic shared by several units to
the first unit it feeds, so they are approximate.
