===============================
Ormer-PCE timing constraints
===============================

Each hardened level has one constraint file for each mode (``func.sdc``,
``mbist.sdc`` and ``shift.sdc`` under ``constraints/pce_sector/`` and
``constraints/pce_top/``). A mode file creates the clocks and sets the case
analysis of its mode, then sources the level's ``common.sdc``, which holds the
uncertainty, the derates, the port drivers and loads, the port budgets and
the exceptions. Times are in ps and capacitances in fF.

1. Clocks and margins
=====================

The clocks of each mode are listed below. The modes are those of the
specification, section 10.2.

=======  =========  ========  ========  =========================================
Clock    func       mbist     shift     Level
=======  =========  ========  ========  =========================================
clk      740.7      740.7     10,000    both
pclk     5,000      5,000     none      top (the APB registers take clk through
                                        the scan clock mux in shift)
tck      20,000     20,000    20,000    top
=======  =========  ========  ========  =========================================

Every clock has 22 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The bank macro has a typical view only, so
its delays are derated by 10% at the partition. Once the clock tree is built
(``clock_tree_built`` set to 1 by the layout flow), every clock is propagated
and each port delay counts from the register nearest the mean clock arrival,
through ``at_mean_arrival``. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output drives 5 fF. No slew, capacitance or fan-out limit is set in the
constraints, so the Liberty limits apply and the clock tree's slew is left to
the clock tree step.

2. Partition port budgets
=========================

The partition's ports, other than scan, connect to the spine registers of the
top, which sit in the corridor above the partitions. A spine register drives a
partition pin, or captures one, over up to about 500 um of corridor. The
budgets follow from that path at the slow corner, as derived below.

================================  ======================  ============
Item                              Derivation              Time
================================  ======================  ============
spine register clock to output    DFFHQN, LVT, SS         about 80 ps
corridor wire with repeaters      500 um at 0.67 ps/um    about 335 ps
late derate on both               5%                      about 20 ps
outside the partition             sum of the above        about 435 ps
input and output delay            60% of 740.7 ps         444.4 ps
left inside the partition         740.7 - 444.4 - 22      274.3 ps
================================  ======================  ============

The wire is equally long in both directions, so inputs and outputs get the
same share. Inside the partition every spine input lands in a register under
its pin on the north edge, and every spine output leaves a register there, so
274.3 ps covers the clock to output or the setup time, the port buffer and
up to about 70 um of wire with a wide margin. The synthesized partition meets
these paths with more than 120 ps to spare. The top's side of the path must
fit into 444.4 ps, about 10 ps more than the estimate above, so no spine
stage may drive more than about 500 um. The top balances its own registers to the partitions'
registers (the specification, section 11), so the two budgets meet at the
same clock arrival.

The scan ports are constant in ``func`` and ``mbist``, because they are
gated with ``scan_mode`` at the port, and take 40% of the period, as at the
top. In ``shift`` every port takes 40% of the 10 ns period, ten times the
time that the corridor needs. The partition's budgets are listed below. The
minimum delay is 0 on every port.

=============================================  =========  =============  ==========
Ports                                          Clock      func, mbist    shift
=============================================  =========  =============  ==========
``rst_n``, ``sq_valid``, ``sq_type``,          clk        444.4 (60%)    4,000
``sq_data``, ``sr_credit``, ``mbist_en``,
``mbist_start``
``sq_credit``, ``sr_valid``, ``sr_data``,      clk        444.4 (60%)    4,000
``mbist_done``, ``mbist_fail``
``scan_mode``, ``scan_en``, ``scan_in``,       clk        296.3 (40%)    4,000
``scan_out``
=============================================  =========  =============  ==========

``rst_n`` of the partition is synchronous: it leaves a spine register of the
top like the query bus and is timed like it.

3. Top port budgets
===================

The top's budgets are the specification's limits (the specification, section
1.3). They are listed below, in ps of maximum input or output delay, with a
minimum of 0 on every port.

==================================================  ==========  =============  ==========
Ports                                               Clock       func, mbist    shift
==================================================  ==========  =============  ==========
``qry_*``, ``res_*``, ``ref_*``                     clk         333            4,000
``presetn``, ``paddr``, ``psel``, ``penable``,      pclk        2,500          4,000 (clk)
``pwrite``, ``pwdata``, ``prdata``, ``pready``,
``pslverr``
``pclk``                                            clk         (clock)        4,000
``tms``, ``tdi``, ``tdo``                           tck         8,000          8,000
``scan_mode``, ``scan_en``, ``scan_in``,            clk         296.3          4,000
``scan_out``
``rst_n``                                           none        bound 740.7    10,000
``trst_n``                                          none        bound 8,000    8,000
==================================================  ==========  =============  ==========

``tdo`` is launched on the falling edge of tck and captured outside on the
rising edge, so its 8,000 ps count against the rising edge and leave 2,000 ps
inside. In ``shift`` the APB registers run on clk, so the APB ports are timed
against clk. The ``pclk`` pin then reaches only the deselected input of the
scan clock mux and takes the same budget. ``presetn`` is released synchronously
to pclk, as APB asks, and is timed as an APB input.

4. Exceptions
=============

Every exception of both levels is listed below with its reason. The same
reason stands as a comment above the exception in the constraint file.

======  ===========  =========================================  ==================================================
Level   Modes        Exception                                  Reason
======  ===========  =========================================  ==================================================
both    func, mbist  case analysis ``scan_mode`` = 0            scan is off: chains, scan port gates and the scan
                                                                clock mux (which then passes pclk) are inactive
both    func, mbist  case analysis ``scan_en`` = 0              the clock gates follow their enables
sector  mbist        case analysis ``mbist_en`` = 1             the BIST owns the banks. The partition registers
                                                                the pin first, so the constant stops at that flop
                                                                and both sides of the bank arbiter are timed, as
                                                                in ``func``
top     mbist        case analysis ``u_sector*/mbist_en`` = 1   the same, set at the hardened partitions' pins,
                                                                where the constant stops
both    shift        case analysis ``scan_mode`` = 1            scan mode opens the scan port gates and selects
                                                                clk at the scan clock mux; ``scan_en`` stays free,
                                                                so shift and capture paths are both timed
top     all          max delay from ``rst_n``, one clk          ``rst_n`` is asynchronous and enters the two-stage
                     period; no hold                            reset synchronizer, and the APB bridge, which
                                                                holds ``pready`` low at once and releases it
                                                                through a pclk synchronizer of its own
top     all          max delay from ``trst_n``, 8,000 ps;       ``trst_n`` is asynchronous (IEEE 1149.1) and
                     no hold                                    clears the TAP registers directly, and its
                                                                release reaches them well within one tck cycle.
                                                                A late release only moves the TAP's first step
                                                                by one cycle, since only ``sync_reset_n[0]``
                                                                and, with ``tms`` low, bit 0 of ``state`` leave
                                                                their reset values, and the synchronizers stay
                                                                in reset two cycles more
top     all          max delay tck to clk and clk to tck,       MBIST request and status cross through two-stage
                     one clk period; no hold                    synchronizers with held data, which must stay
                                                                ahead of the synchronized control
top     func, mbist  max delay pclk to clk and clk to pclk,     APB request, held address and data, acknowledge
                     one clk period; no hold                    and held read data cross through two-stage
                                                                synchronizers, as above
======  ===========  =========================================  ==================================================

Each crossing bound is one period of clk, the faster clock of every pair, and
ignores clock latency, so it bounds the wire between the two domains
whatever the trees' insertion delays. In ``shift`` clk runs at 10 ns, so the
bounds widen with it, and pclk does not exist: the paths between the APB
registers and the clk registers are ordinary clk paths, timed with no
exception. No path is cut by a full false path or a clock group in any mode.
