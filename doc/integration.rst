================================
Fiddlehead-QoS integration notes
================================

Fiddlehead-QoS is a hard block that sits between four clusters, four memory
channels and the home agent of one interconnect half.
The SoC places two of them. This page gives what the SoC must provide around
each block and what the block hands over. The behaviour at the ports is in the
*Fiddlehead-QoS interface* and the design in the *Fiddlehead-QoS
specification*.


Clocks and resets
=================

The block needs the two asynchronous clocks of the specification's table under
*Clocks and modes*: ``clk`` for everything but the register port, and ``hclk``
for the AHB-Lite slave. ``clk`` enters on the north edge, above the gap
between the top's west logic and the hub (2.5 um west of the hub's edge).
In scan shift both clock ports run at 100 MHz.

Each reset is asserted asynchronously and released synchronously to its own
clock. The release rules are these:

* ``rst_n`` must also reset every link partner of the block: the four
  clusters, the memory side of the four channels and the home agent. A partner
  that keeps its credits across our reset would overfill a queue, because the
  block hands out a full set of credits after every release.
* A partner may send its first input, a credit included, in cycle *R+2* after
  the release (see *Hand-out after reset* in the interface). Anything earlier
  is lost, and a lost credit leaves a link short for good.
* Register accesses end with ERROR until the crossing has seen the ``clk``
  side leave reset, a few ``hclk`` cycles after the release. Boot software
  should poll a register (``DOMAINS`` is a good choice) until it answers OKAY.
* ``hresetn`` may be applied on its own at any time. It disturbs no traffic and
  no register.
* After every memory BIST run, ``rst_n`` must be applied to the block and its
  link partners before traffic starts.


Port groups and budgets
=======================

Each budget is the part of the ``clk`` or ``hclk`` cycle that the SoC uses
outside the block, counted from the mean clock arrival at the block's
registers. For an input it is the time from the clock to the signal at our pin,
and for an output the time from our pin to the capturing register. The block is
timed with every input driven by ``BUFx4_ASAP7_75t_R`` and every output loaded
with 4 fF, so the SoC should buffer each pin close to the block. Input minimum
delays are taken as 0.

====================================================== ===== =============
Ports                                                  Edge  Budget
====================================================== ===== =============
``cluster<i>_*`` in and out, below slice *i*           south 500 ps
``mem<c>_valid``, ``mem<c>_data`` out                  north 610 ps
``mem<c>_credit``, ``mem<c>_rsp_credit`` in            north 500 ps (ours)
``clk``                                                north
``home_snp_valid``, ``home_snp_data`` in               west  556 ps
``home_snp_credit``, ``home_snp_credit_domain`` out    west  500 ps (ours)
``ahb_*`` in and out, on ``hclk``                      west  1.33 ns
``mbist_start`` in, ``mbist_done``, ``mbist_fail`` out west  500 ps (ours)
``scan_*``, ``test_mode``, on the 10 ns shift clock    west  2.0 ns (ours)
``rst_n``, ``hclk``, ``hresetn``                       west
====================================================== ===== =============

Budgets marked "ours" were set by us where the specification gave none. The
memory pins sit in four groups above the hub's channel columns, and the cluster
pins of each slice directly below it.


Power
=====

The block has one supply, ``VDD`` with ground ``VSS``, and no power domains.
Its supply mesh runs on M8 and M9 across the whole die, the keep-out included,
and its supply pins are the M9 straps, where the SoC's grid joins it. Static IR drop is limited by the specification to 3% per rail, with
1.2 mW taken for every SRAM at full activity. We split it as 2% for the top
level and 1% for each partition, because the drops of the levels add.

The 30 x 30 um keep-out at the northeast corner is left for the SoC's thermal
and process monitor. It holds no cells of ours and no metal of M1 to M6.


DFT
===

Every flop is a scan flop. There are three modes:

======== ============= ============== ==============================================
Mode     ``scan_en``   ``test_mode``  Use
======== ============= ============== ==============================================
func     0             0              normal operation
mbist    0             0              memory BIST at speed on ``clk``
shift    1             1              scan load and unload at 100 MHz on both clocks
======== ============= ============== ==============================================

``test_mode`` holds every functional reset inactive and enables every clock
gate. The 136
chains are each at most 300 flops long: 20 per slice, 48 in the hub, 7 on
``clk`` in the top and 1 on ``hclk``, mapped to ``scan_in`` and ``scan_out`` as
given in the interface. Every scan flop passes its inverted output on, so the
data inverts at each stage.

The flow writes the chain map of each level (the flops of every chain in shift
order) and the pin order of each level as hand-off files.


Memory BIST
===========

A run tests all 18 SRAMs with March C- and is meant for the time after
``rst_n`` and before traffic. It is started by a write of 1 to ``BIST_CTRL``
bit 0 or by a rising edge of ``mbist_start``. A tester can simply hold
``mbist_start`` high through ``rst_n``, which starts exactly one run after the
release. ``mbist_done`` rises at the end of the run, with ``mbist_fail`` valid
beside it, and ``BIST_RESULT`` then gives a fail bit for every macro. The cycle
counts are in the interface.

The result bits map to the macros and their collars as follows.

=========== ================================================ ==================================
Result bit  Macro instance                                   Collar instance
=========== ================================================ ==================================
``4*i+b``   ``u_slice<i>.u_bank<b>.u_macro`` (128x64)        ``u_slice<i>.u_collar<b>``
16          ``u_hub.u_staging.g_bank[0].u_stage.u_macro``    ``u_hub.u_staging.g_bank[0].u_collar``
17          ``u_hub.u_staging.g_bank[1].u_stage.u_macro``    ``u_hub.u_staging.g_bank[1].u_collar``
=========== ================================================ ==================================

Slice *i* is 0 to 3 and bank *b* is 0 to 3, so bit 6 is bank 2 of slice 1. Staging SRAM 0
holds domains 0 to 3 and SRAM 1 domains 4 to 7.

The block stays in its functional clear from the start of a run until the next
``rst_n``, so traffic needs ``rst_n`` for the block and its partners after
every run, as above. The register port keeps working during the run.


Hand-off views
==============

``make handoff`` gathers these views of each level (``qos_slice``, ``qos_hub``
and ``qos_top``) into ``build/handoff`` once ``make signoff`` has built them:

=============== =================================================================
View            Contents
=============== =================================================================
GDS             the layout, with the placed partitions inside the top
LEF             the abstract with pins, obstructions and supply pins
Liberty         timing views at the slow and fast corners, each written alone
netlist         the final gate-level Verilog
SPEF            the extracted parasitics at each corner
SDC             the constraints of each mode (func, shift and mbist)
scan chain map  the flops of every chain in shift order
pin order       the placement of every pin
=============== =================================================================

The SRAMs have only a typical timing view, so every timing figure that includes
them is an estimate.
