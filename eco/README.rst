=====================================
Release 1.1 change: event counters
=====================================

Release 1.1 adds four 32-bit event counters to the top's register file
(QUERY_COUNT, RESULT_COUNT, QUERY_STALL and RESULT_STALL at 0x050 to 0x05C)
and moves the block's revision to 2 in INFO and in the IDCODE. The registers
are given in the interface document, section 5.4 (Event counters), and the
change and its bounds in the specification, section 16 (Release 1.1 ECO).

1. Files
========

The files of the change are listed below. The release 1.0 sources stay as
they are, and make applies the patches to a copy under ``build/eco1/src``.

=========================  ================================================
File                       Content
=========================  ================================================
``rtl.patch``              counters, event flops, INFO and IDCODE revision
``tb.patch``               counter checks in the workload and the new
                           ``counters`` test, release 1.1 INFO and IDCODE
``model.patch``            IDCODE of the reference model
``changed_registers.txt``  1.0 registers whose next state the change alters
``pce_top_eco1.json``      design file of the patched copy
=========================  ================================================

2. Build
========

``make build/pce_top_eco1/6_final.gds`` applies the patches, synthesizes the
patched top, takes the fan-in cones of the new and changed registers from
that netlist (``flow/eco/cone_patch.py``), and runs the ECO on the routed
1.0 top (``flow/eco/function.tcl``), the flow's timing ECO step and its final
stage. ``signoff/pce_top_eco1.toml`` signs the result off against the same
limits as the 1.0 top, with a ``[frozen]`` table on the 1.0 layout.
