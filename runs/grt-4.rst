Global route 4: no reserve on Metal5
====================================

Global route was run again on the database of run cts-2 with no global-route reserve on Metal5,
since over the standing macros the grid's via stacks already take about half its tracks and
the overflow of cts-2 lay there (``make global-route``, 8 threads, 8.6 minutes).

.. code-block:: text

   Metal2          458238        167627           36.58%             0 /  1 /  3
   Metal3          915309        288917           31.56%             2 /  0 / 38
   Metal4         1131483        224613           19.85%             0 /  1 / 77
   Metal5         1952316        128420            6.58%             2 /  0 / 129
   Total          4457346        809577           18.16%             4 /  2 / 247
   [INFO GRT-0018] Total wirelength: 7709004 um
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow fell from 271 to 247 and the wire from 7.79 m to 7.71 m. It still lies over and
beside the four history banks (x = 750 to 2000 um, y = 1750 to 2500 um) on ``bank_read_data``
and the banks' own pin nets. Detailed routing was not started, since global routing still
overflows and setup after the tree is 2.663 ns short at ``spi_miso``.

Left for the next runs: bring the history banks' shared read and write nets to the channel
mouths from below instead of across the banks (for instance by keeping the shared history logic
south of the band), the clock trunk from the northeast corner, and the output data lag.
