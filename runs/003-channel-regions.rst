003 Bank logic held in the channels
===================================

Each bank's accumulator now gets a placement region over the channel that
its pins face, between the halos of the facing pair (``flow/regions.tcl``).
A first try grouped only the cells that keep their module's name, which are
the registers, clock gates and dispatch registers. The logic between them
stayed in the middle band, and the routes got worse (HPWL 2.97 m against
2.20 m, 17% of the die over capacity). Logic cells are now grouped by what
they drive: a cell joins a bank when every register, gate or SRAM that it
reaches through other logic belongs to that bank (763 cells).

With both, the channels fill with their own banks' logic, HPWL falls to
2.13 m, and the column gap overflow halves. Moving the whole spare width to
the column gap (40.16 um beside the tables, 91.63 um between the columns)
then helps: the column gap sheds about 1,800 tracks of overflow, and the
table corners take on about 160.

::

    share 0.5   [INFO GRT-9010] 1743 gcell edges exceed ... by 6381 tracks   (column gap 4357, corners 26)
    share 1.0   [INFO GRT-9010] 1558 gcell edges exceed ... by 3896 tracks   (column gap 2562, corners 189)

The remaining overflow follows the routing reserve, since the gap has no
cells to reach. On the share 1.0 placement:

.. list-table::
   :header-rows: 1

   * - Reserve, Metal1 to Metal5
     - Overflow
     - Column gap
   * - 0.8, 0.65, 0.5, 0.15, 0.15
     - 3,896
     - 2,562
   * - 0.8, 0.4, 0.3, 0.15, 0.15
     - 1,614
     - 928
   * - 0.8, 0.3, 0.3, 0.05, 0.1
     - 733
     - 601
   * - 0.8, 0.25, 0.4, 0.05, 0.1
     - 203
     - 153

The floorplan keeps ``COLUMN_GAP_SHARE = 1.0`` and the reserve of 0.8, 0.3,
0.4, 0.05 and 0.1. These were judged before the clock tree; the flow's own
global route after repair is in run 006.
