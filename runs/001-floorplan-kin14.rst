001 Floorplan at KIN_WIDTH 14
=============================

Synthesis at KIN_WIDTH 14 gives 31,717 cells and 0.567 mm² of cells, so the
52% rule at 1.3:1 gives a core of 2,287.68 x 1,761.48 um. The tables
(784.48 um) and two bank columns (2 x 685.49 um) leave 131.2 um between
them, and the old floorplan, with column A a fixed 109 um west of column B,
put column A over the table SRAMs and stopped.

The floorplan now takes the gaps from the width left over. Each gap keeps
both 20 um halos, and the rest is shared by ``COLUMN_GAP_SHARE``. This run
shares it evenly: 65.60 um beside the tables and 66.19 um between the
columns. The placed design was routed globally with the reserve of
``flow/global_route.tcl`` as it stood (Metal1 0.8, Metal2 0.65, Metal3 0.5,
Metal4 and Metal5 0.15).

::

    [INFO GRT-9010] 2177 gcell edges exceed the adjusted capacity by 7011 tracks
    zone                            edges     over>0   overflow
    column gap                        651        571       4260
    channels and bands                136         77        988
    west gap (beside lanes)           416        192        418
    table corner pocket                81         64        145

The column gap is the hotspot, beside bank rows 2 and 3, where every net
between the middle band and the channels crosses a bank row. The corner
between the lane 0 table and bank A4 carries the control bus and is the
second hotspot. Placed timing with ideal clocks was -0.08 ns (TNS -0.16 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Floorplan step
     - stops (FLW-902)
     - places all ten macros
   * - Global route overflow
     - not reached
     - 7,011 tracks, 4,260 in the column gap
