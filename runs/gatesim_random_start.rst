===================================================
Partition: gate-level runs with the crossing checks
===================================================

1. Run
======

The partition's whole sign-off run ``sector_full4`` was made at commit "Put
each MBIST fault into one bank, so a bank left out of the compare shows",
which added two assertions on the APB crossing to the register file and moved
the testbench's ``mbist_fault`` run to a list of faults, one in each named
bank. The layouts were those of commit "Fit the top's M5 straps to the center
block". The run ended::

  FAIL  gatesim      0 of 22 items passed, 1090 s
  SIGNOFF FAIL pce_sector (not signed off): 27 passed; failed: gatesim

Every other check passed, with the same figures as the run before it. The top's
whole run that followed was stopped in its layout checks, since its gate-level
runs would have failed for the same reasons.

2. Misses and fixes
===================

In the partition's gate-level check the eight partitions are netlists and the
rest of the top is RTL, so the register file's assertions are simulated. Every
item failed. On the synthesized netlist, whose lines were read, ten of the
eleven runs failed from the second random start alone, at the first clk edge.
The final netlist's items failed too, and their logs were not kept, since the
next run emptied the folder::

  [1000] %Error: pce_regfile.sv:212: Assertion failed in
  pce_tb.dut.u_regfile.held_settled_at_access: 'assert' failed.

The assertion was disabled only by the register file's synchronized reset,
which a random start can leave high before the reset synchronizer has taken
the port's low level, and its history of earlier edges was random as well. The
check judged state from before any reset. Both assertions now stand in
``pce_top``, stated on the bridge's request, the register file's acknowledge and
the held data, and are off while the ``rst_n`` port is low. The testbench drives
every reset low from time zero, in one place for all runs.

The ``mbist_fault`` run failed from every start on both netlists::

  ERROR 2153793 edge 2910: STATUS 00000010 after a run from APB, expected 00000130

No fault was placed, because the flattened netlists name the macros
``u_g_bank[7].u_bank.u_macro`` (synthesized) and ``u_g_bank_7__u_bank_u_macro``
(final), and the top's netlist names the partitions ``u_u_sector5``. The SRAM
model matched only the RTL's names. It now accepts each of these forms and still
needs a whole name between dots, so that bank 1 never matches bank 10.

3. Figures
==========

The table gives the gate-level results before and after the fixes. The figures
after come from a gate-level testbench of the partition's synthesized and final
netlists, rebuilt outside sign-off from its own build commands, and from the
next whole run, named in the run list.

==============================  ==================  ============================
Case                            ``sector_full4``    after the fixes
==============================  ==================  ============================
runs failing, synthesized       11 of 11            none of workload, apb,
                                                    reset_min and mbist_fault,
                                                    from three random starts and
                                                    all ones
runs failing, final             11 of 11            none of apb and mbist_fault,
                                                    same starts
==============================  ==================  ============================
