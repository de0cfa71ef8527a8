..  ==========================================================================
..  r33_reset_edges.rst : core reset by edges, readies scanned, buffer bypass
..  ==========================================================================

=====================================================================
r33: Core reset by edges and the ready flops on the chains, full flow
=====================================================================

1. Aim
======

Release 1.2's repair of the first edge of a core reset cleared the two ready
flops asynchronously from the synchronizer's output. Whether a receiver saw
them low at the first edge after an assertion then depended on the
assertion's phase and on the layout: on r32's views ``cand_ready`` fell
708.8 ps after the assertion at SS, and the interface's rule (at most
335 ps, and a lead of 850 ps for a source that must lose nothing) held on
neither that layout nor the integration notes, which allow an assertion at
any time. The two flops also had no scan twin and stood outside the chains.

r33 lays out the head from an empty build in a clone of its own, with the
RTL change below, and carries a new step of the fix stage (section 4).

2. Changes
==========

- RTL (``rtl/cau.sv``, ``cau_intake``, ``cau_query``): the synchronizer's
  output passes three scan flops at the top. The first, ``port_rst_n``, is
  the one sampled copy of the reset. It clears the two ready flops at the
  next edge, and the third, ``rst_n``, gives every unit its reset two edges
  after that. With A1 the edge that samples the assertion, the readies are
  low at the receiver from A3 and the core takes its reset at A4, at any
  phase of the assertion; after the release the ports act from E6 instead
  of E3 (interface, sections 4.4 and 7).
- The ready flops are ordinary scan flops with a synchronous clear, and
  the scan shift simulation and the floorplan check accept no flop outside
  the reset synchronizer. The readies' own reset check, which timed the
  path through the asynchronous clears, is gone with that path.
- The testbench checks at every edge of every run that each ready holds
  its value between rising edges, and that no candidate or query is
  transferred from A3 until E6 (``doc/testbench.rst``).

Table 1 gives the tests that fail before the change and pass after it.

Table 1. Tests of the change. "Before" is the RTL of ``d9fb642`` or r32's
layout, "after" the head or r33's placement.

===========================  ======================================  ==================================
Test                         Before                                  After
===========================  ======================================  ==================================
bench ``reset_edge``         fails at the first assertion:           passes: 538 edges from A3 to E6
                             ``cand_ready`` changed from 1 to 0      checked, 40 and 35 candidates
                             between rising edges                    taken at A1 and A2
every bench entry            fails at the power-on reset             16 of 16 items pass
                             (``cand_ready`` high at E4)
scan shift                   old script passed r32's netlist; the    15,882 flops in 16 chains, no
                             present one fails it, since both ready  fault, every chain shifted
                             flops are DFFASRHQNx1
scan shift, bad input        (new with the present script)           rejects a plain ``cand_ready``
                                                                     flop
floorplan check              old script passed r32's placement; the  passes
                             present one fails on both ready flops
floorplan check, bad input   old script accepted a plain             rejects it
                             ``cand_ready`` flop
reset with unknown values    (not run on ``d9fb642``)                passes on r33's placed netlist
===========================  ======================================  ==================================

3. The run
==========

r33 runs ``make -j2 signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone at
commit ``be9b3c0`` with an empty build, from 08:23 UTC.

Synthesis gave 78,716 cells (21,313.0 um2). Table 2 gives the later stages.

Table 2. r33's stages, flow reports at SS (setup) and FF (hold).

=======================  =========  ===========  ========
Stage                    WNS ps     TNS ps       hold ps
=======================  =========  ===========  ========
tree step                +10.7      0.0          +1.2
global route             +2.3       0.0          +3.6
detailed route           -6.7       -13.0        -1.0
routed repair            +3.9       0.0          +0.5
fix stage, round 1       +8.6       0.0          +2.7
=======================  =========  ===========  ========

Global routing ended with no overflow (36.3% of the resources, 908,946 um
of wire) and 88,787 cells, 63.0% of the core less the macros. Its setup of
+2.3 ps compares with -82.1 ps at the end of r30's global-route stage and
-6.2 ps at the end of r19's. The run was stopped after this stage at
10:04 UTC and started again at commit ``87fc1ea``, which carries the buffer
bypass and the shared hold mending; every stage up to global routing hashed
as before and was kept, and detailed routing began at 10:05.

The detailed-route row is the routed repair's reading of the routed
database on its extraction, before its repair; detailed routing took 52
minutes and ended with no violation. The routed repair changed 344 cells
(209 added, 111 resized, 24 moved), routed every net again in 64 minutes
with no violation, and met setup and hold on its own extraction (r30's
routed repair: -60.0 ps; r19's: -53.3 ps).

The fix stage's first round found no failing path, so the buffer bypass,
the long-wire repeaters and the clock moves changed nothing. Its clock trim
stepped ``u_rows_01``'s branch driver from BUFx10 to BUFx12f, the SRAM
being clocked 19.5 ps after the register mean at SS, within 2 ps of its
window's edge. The round changed 6 cells, routed 146 nets again in one try
with no violation at the end, and read +8.6 ps of setup and +2.7 ps of
hold on its extraction, which ended the stage.

The final stage's threshold recovery found no SLVT cell to swap back: the
share was 18.99% (16,901 of 88,998 cells, 1,386 of them in the clock
network), with the worst setup at +8.6 ps. The views were written, and
the ECO stage moved 138 cells for the ECO revision. On r33's views
``scripts/design_figures.tcl`` reads 88,998 cells, 63.2% utilization and
19.0% SLVT, and ``scripts/clock_report.tcl`` fails on five items: local
skew 67.6 ps at SS, 45.3 ps at FF and 59.3 ps at TT against 30 ps, 4,978
hold buffers (5.7% against 5%), and 62.9 ps of clock-pin slew at TT on
``u_intake/g_slice[2].u_skid_gate/u_icg_clone_14`` against 60 ps; every
SRAM clock is in its window at SS (``u_rows_01`` at -12.4 ps), and the
mean insertion at SS is 260.9 ps.

The sign-off of both revisions started after the ECO stage and was stopped
before any check gave a verdict, to end the session in time. It was run
again later at commit ``a328768`` (records and documents only since
``87fc1ea``) in r33's clone, every stage through the ECO revision hashing
as before (``make -j2 signoff NUM_CORES=8 SIGNOFF_JOBS=6``, 14:27 to 15:12
UTC), and ended:

::

    SIGNOFF FAIL cau (not signed off): 25 passed; failed: electrical; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL cau_eco (not signed off): 26 passed; failed: electrical; open: rtl; not applicable: lock, antenna, rebuilt, levels, faults, record

Table 4 gives the main figures of both revisions.

Table 4. Sign-off of r33.

==========================  ===========================  ===========================
Item                        base                         ECO revision
==========================  ===========================  ===========================
setup, SS, mode func        +8.6 ps, into the enable of  +8.6 ps, the same path
                            an intake skid clock gate
hold, FF                    +2.7 ps                      +3.1 ps
hold, TT                    +10.9 ps                     +10.9 ps
electrical (slew)           fails: ``place15008/A``      fails: the same pin
                            346.7 ps at SS, 343.2 ps at
                            TT, 344.3 ps at FF, against
                            320 ps
rtl                         open (``tool:`` row), 9,736  open, as the base
                            of 15,700 registers
power, TT, workload         88.15 mW                     88.23 mW
static IR drop              1.39% VDD, 1.76% VSS         1.39% VDD, 1.76% VSS
port registers about the    26.1 ps at SS                27.7 ps at SS  
mean clock arrival
frozen, ECO goal            (not applicable)             pass, 138 changed cells
==========================  ===========================  ===========================

Every other check passed on both revisions, routing, drc, lvs, equiv,
gatesim (24 of 24), bench (16 of 16), coverage and mutants included.
``place15008/A`` is the farthest load of net ``net26088``, which the routed
repair's slew repair drives from a BUFx24 (``wire26089``) across 135 um of
wire; the pin was already at 343.7 ps on the routed repair's extraction, and
the fix stage's ``repair_design``, on the same extraction, left the net as
it was. Run r34 takes that up (``runs/r34_slew_repeat.rst``).

The project's own checks on both revisions' views passed, but for the clock
report's five items above (ECO revision: local skew 69.4, 48.7 and 54.4 ps,
hold buffers 5.7%, clock-pin slew 62.9 ps): the view check at SS and FF
(1,331 input arcs each), the SRAM guard band (48 of 48 checks in each
mode), the design figures, the scan shift (16 chains) and the reset check
with unknown values; and each of the failing cases of these checks failed
on its bad input as it must, the scan shift's plain ``cand_ready`` flop
included.

Figure 1. The base revision of r33 after detailed routing
(``doc/images/cau_routed_r33.png``, ORFS's ``final_routing`` view scaled
with ImageMagick's ``convert -resize 1600x``).

.. image:: ../doc/images/cau_routed_r33.png
   :width: 100%

The tree step's hold line now reads the block's hold: with the ready flops'
asynchronous clears gone, the first path group that OpenSTA returns is no
longer the removal group (r30's tree step read 146.0 ps there).

4. Buffer runs on failing paths (trial)
=======================================

r32's worst path after its second fix round reached the ray store's chip
enable through eight buffers of one net's tree (``place11064`` to
``rebuffer17730``, about 150 ps) and three more behind the OR3 that
follows them. ``flow/buffer_bypass.tcl`` takes, on the worst eight paths of
each failing endpoint, the load after each run of buffers and drives it
from a new BUFx12f at the run's tap with the earliest estimated arrival (its
arrival at SS, 22 ps for the buffer and the Elmore delay of the Manhattan
wire at M3's RC), when that gains more than 10 ps. Each tap takes one new
load, and buffers left without a load are removed.

``runs/r33/bypass_trial.tcl`` ran it on r32's fix-round databases and
extractions, with the new nets on placement estimates (Table 3).

Table 3. Buffer bypass on r32's fix rounds, setup at SS and hold at FF.

==============  ===========  ============  ============  ==========================
Database        as read      after         moved,        hold after
                WNS / TNS    WNS / TNS     removed
==============  ===========  ============  ============  ==========================
round 1         -31.7 /      -18.3 /       18, 10        -8.7 ps, ray store chip
                -524.8 ps    -701.6 ps                   enable
round 2         -27.0 /      -11.8 /       7, 6          -7.7 ps, the same pin
                -60.0 ps     -58.2 ps
==============  ===========  ============  ============  ==========================

A first form with no limit per tap moved 104 loads after round 1, put up to
six new buffers on one logic gate's output, and ended at -23.3 ps with a TNS
of -1,260.7 ps; the limit of one load a tap came from that. In the first
form's round-2 trial a removal list held one net three times and used it
after it was destroyed; the present form holds nets by name. After round 2
the worst endpoints are ``u_mem_port/vertex_landed`` bits, through the
intake's head logic. The hold miss is left to the round's hold repair,
since the chip enable then has setup to spare. The step runs in every fix
round, ahead of the long-wire repeaters.

5. The rtl check on r33's netlists
==================================

The sign-off command's ``rtl`` check was run alone, with a configuration
that names r33's databases in place of the final one (``--only rtl``, not
committed), while detailed routing ran:

Table 5. Sign-off ``rtl``, ``equiv`` and ``gatesim`` on netlists before the
final one.

=========================================  ===========  =====================================
Netlist and RTL                            Check        Result
=========================================  ===========  =====================================
r33 final, both revisions (sign-off)       rtl          fails: 9,736 of 15,700 registers
r33 global route, head RTL                 rtl          fails: 9,736 of 15,700 registers
r33 floorplan, head RTL                    rtl          fails: 8,949 of 15,694 registers
head RTL with the top register ``rst_n``   rtl          fails: 8,962 of 15,705 registers
renamed, its own floorplan
head RTL with two reset flops, not three,  rtl          fails: 9,734 of 15,697 registers
its own floorplan
r30 global route, RTL of ``d9fb642``       rtl          passes, 6 of 6 items
r33 global route, head RTL                 equiv        passes, 6 of 6 items
r33 global route and synthesis, head RTL   gatesim      passes, 24 of 24 items
=========================================  ===========  =====================================

Each failing run proves the ports, 342 of 342 outputs and the clocks and
resets of 15,462 registers, and fails only on registers' next states and
on four SRAM enables, listing about 7,400 registers as unmatched and 1,501
as differing, among them the control registers of the banks, the intake
and the memory port. The earlier reset, whose synchronizer's output reset
the core at the first edge, passes on r30's netlist. The testbench passes
on the same netlists (``gatesim``), and the routed netlist matches the
synthesized one (``equiv``). The failure is therefore taken as the check's
and not the design's, and stands as ``tool:`` rows ``cau:rtl`` and
``cau_eco:rtl`` in ``signoff/pending``, with ``gatesim``, ``equiv`` and the
own reset check with unknown values in its place. Why the check cannot
match these registers was not found.

The registers that the check finds without a partner (437 of the RTL and
416 of the final netlist in the sign-off run) are the attribute banks'
``entry_age`` and ``count`` registers, which synthesis renames
(names such as ``entry_age[0][13]`` in the netlist, where the check's
reading of the RTL has ``entry_age[7][3]``). r30's synthesis gave them the same names, and the check paired
them there. What differs is the reset: in r30 the core took its reset at
the first edge after the assertion, and here at the fourth, from three
flops that have no reset of their own.

6. Open
=======

- r33's sign-off fails on one slew (section 3), and its ``rtl`` check is
  open.
- The clock report's aims of local skew, hold buffers and clock-pin slew
  are missed on r33's views.
- The sign-off ``rtl`` check fails on r33's netlists (section 5).
- The query port's transfers at A2 were few in r33's ``reset_edge`` (2 at
  seed 1), with no guard that failed when they fell to zero; the bench
  after r33 times its assertions to the query port's ready and has that
  guard (``runs/r34_slew_repeat.rst``). A1 on the second edge after the
  assertion cannot occur in a zero-delay simulation and is not exercised.
