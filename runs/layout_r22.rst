.. ============================================================================
.. layout_r22.rst: layout R22, the port buffer of pt_tready
.. ============================================================================

========================================
Layout R22: the port buffer of pt_tready
========================================

1 Cause
=======

The sign-off run of ``gce`` on R21 (``runs/clock_tree_r21.rst``), started
at commit 60de236, failed one item of its electrical group:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 4298 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: pt_tready

The run was stopped after 18 groups, of which only that one had failed
(drc, lvs, power, bench, coverage, slack, corners and grid among the 17
that passed). ``buffer_ports`` in the placement stage puts a buffer on
every port. The timing repair of the detailed placement stage rebuilt
1,325 cones of logic on R20's netlist, and one of them took in the buffer
of ``pt_tready``: from ``6_detail_place`` on, the port drives an
``sg13g2_and3_2``, an ``sg13g2_inv_2`` and later an ``sg13g2_nor2b_2``
directly. R18's placement of the earlier netlist kept the buffer.

2 Fix
=====

The routed ECO stage (``flow/eco.tcl``, commit dca0995) now puts a buffer
(``sg13g2_buf_1``, at the port) on any port whose net meets a cell other
than a buffer, an inverter, a delay cell or an antenna diode, before its
repairs. ``scan_en`` and ``scan_mode`` are held by case analysis and are
left out. A dry run of that rule on R21's routed database named
``pt_tready`` alone. In R22's first round it put buffers on ``pt_tready``,
``scan_in[10]`` and ``scan_in[12]``: on the routed repair's database the
two scan inputs still met a scan flip-flop directly, where R21's ECO
rounds had later put delay cells for hold. After the ECO stage no port of
R22 meets logic.

R22 is a build from the routed repair of R21 (the stages up to
``10_repair`` are R21's byte for byte), with two ECO rounds. Its figures
are given beside R21's in the following table, from the flow's own
reports at the RC corners.

==============================================  ================  ================
Figure                                          R21               R22
==============================================  ================  ================
Setup / hold slack, ECO stage (ns)              +0.201 / +0.089   +0.201 / +0.089
Clock insertion / skew, slow (ns)               2.475 / 0.255     2.475 / 0.255
Clock insertion / skew, fast (ns)               1.197 / 0.181     1.197 / 0.180
Hold buffers (tree, global route, ECO rounds)   2,220             2,229
Ports meeting logic                             1                 0
Design area, cells and macros (um2)             4,321,970         4,322,063
Router violations                               0                 0
==============================================  ================  ================

The sign-off figures of R22 are those of run S17 (``runs/signoff_s17.rst``).
