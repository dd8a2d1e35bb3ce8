Placement 2: forwarded clock estimate and EXTEST bound
======================================================

The RTL now had the main-delay read fix and the STATUS masking, and the flow's SDC the forwarded
clock's estimated latency and a 20 ns EXTEST bound (later replaced by a multicycle path).

.. code-block:: text

   report_timing: slow setup WNS -0.611 ns TNS -18.312 ns
   report_timing: slow hold WNS -0.449 ns TNS -27.933 ns
   report_timing: fast setup WNS 3.946 ns TNS 0.000 ns
   report_timing: fast hold WNS -1.883 ns TNS -27.907 ns

   Startpoint: u_core/u_sweep_ctrl/clear$_DFF_PN1_
   Endpoint: u_core/gen_lane[0].u_window_lane/nco_phase[22]$_DFF_PN0_
        5    0.228    1.435    1.070    1.422 ^ u_core/fanout5968/X (sg13g2_buf_1)
        4    0.210    1.329    1.363    2.785 ^ u_core/fanout5710/X (sg13g2_buf_1)
        ...  ten buf_1 stages in all
                                       -0.611   slack (VIOLATED)

Seventy endpoints failed, all in the window lanes. The worst ones hang on the datapath clear,
which one flop in the sweep control drives to every cleared register of the chip through trees
of the smallest buffer. The deskew tap select stayed at -0.588 ns.

The fast-corner hold figure now includes the output bus against the 3.25 ns clock estimate,
which is pessimistic before the tree.

Fix for the next run: each window lane registers the next value of the clear itself, which
changes in the same cycle as the sweep control's copy, and the deskew filter subtracts the
product of a negated tap in its accumulator instead of negating the tap. The deskew change
matched the previous RTL on 2 million random cycles with 62,420 outputs.
