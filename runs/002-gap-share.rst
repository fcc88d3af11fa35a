002 Width moved to the column gap
=================================

Run 001 found the column gap crowded, so the share of the spare width moved
to it: 50.24 um beside the tables and 81.55 um between the columns. Global
routing of the new placement overflowed more, not less.

::

    [INFO GRT-9010] 1917 gcell edges exceed the adjusted capacity by 7199 tracks
    zone                            edges     over>0   overflow
    column gap                        855        826       6209
    table corner pocket                85         75        309

The placed layout shows why. The south channel, between the pin edges of
bank rows 1 and 2, is empty but for tie cells, and the accumulators of
banks 0, 1, 4 and 5 lie in the middle band. The placer starts every cell in
the middle of the core, and cells rarely cross a bank row, so every SRAM net
of those four banks crosses row 2, and the gaps carry them all. A net count
over row 2 found 391 nets with all pins east of column A, against about 150
planned for each gap. Width alone can't carry that, so run 003 puts the
logic back into the channels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Share 0.5 (001)
     - Share 0.8
   * - Global route overflow
     - 7,011
     - 7,199
   * - Column gap overflow
     - 4,260
     - 6,209
