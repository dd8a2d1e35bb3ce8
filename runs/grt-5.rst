Global route 5: banks 1 and 2 back to back, northeast column blocked
===================================================================

Run grt-4 had left its overflow over banks 1, 2 and 3. A query of the clock-tree database showed
why: the placer had put 136 cells of bank 1's wrapper in the 40 um gap behind bank 1, and about
100 cells of bank 3's wrapper in the northeast column behind bank 3. Both banks face the other
way, so every such net crossed its own bank on Metal5.

Commit 0e0a420 stood banks 1 and 2 one site apart and put a hard placement blockage over the
northeast column of the north band, except a 40 um strip along the east edge for the clock
entry. The first try stopped in detailed placement (DPL-0036): eight tie cells of bank 3 lay over
the bank after global placement, more than 240 um from a free row. The run was repeated with
``DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}`` on make's command line (``make
global-route``, 8 threads).

.. code-block:: text

   cts_repair: after repair, slow setup WNS -2.612 ns, fast hold WNS -3.865 ns
   Metal2          458777        165305           36.03%             0 /  0 /  0
   Metal3          915326        289832           31.66%             1 /  0 /  7
   Metal4         1132876        227941           20.12%             0 /  1 / 36
   Metal5         1952726        135310            6.93%             2 /  1 / 138
   Total          4459705        818388           18.35%             3 /  2 / 181
   [INFO GRT-0018] Total wirelength: 7795987 um

The overflow fell from 247 to 181, and 167 of them still lie in the north band. Of the 43 nets
through the overflowed cells over and beside bank 3, about 20 join a tie cell to a byte-mask
pin (``A_BM``, ``A_BIST_BM``) on the bank's west edge, while the tie cell stands 200 um away
south of the bank. The legalizer had moved those tie cells down from where global placement
left them over the bank, not toward their pins. The setup figure above is the flow's
two-corner session, still with ``spi_miso`` against a 30% output budget.

Next: ``flow/macro_ties.tcl`` moves every tie cell that drives one macro pin beside that pin,
after global placement and before legalization (on this run's global placement all 1,417 such
cells then legalized within 40 um of their pins), and ``spi_miso`` is bounded as an
asynchronous output.
