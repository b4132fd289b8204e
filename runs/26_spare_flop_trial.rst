Trial of release 1.4's spare flops in metal
===========================================

Release 1.4 gives its spare flops a clock of their own, which stays stopped until a fix moves the data
input of ``spare_clock_enable`` to ``spare_clock_hi``. This trial makes such a fix on a development
build of release 1.4 (``t14``), in the manner of release 1.3.1's metal stage, to show that the spare
clock starts in metal alone and that spare flops beside two units can take their registers in. The
trial is not shipped, and its change is a no-op on the function: only spare pins and the enable flop's
data input move, and the outputs of the spare cells drive nothing outside their islands.

Layouts
-------

Every figure below names one of two layouts:

.. list-table::
   :header-rows: 1

   * - Name
     - Start database
     - ``final.def`` sha256 of the start
   * - t14
     - the development build of release 1.4 (``build/t14``, copied unchanged from the shared build
       cache): timing ECO's ``eco/5_route.odb`` (sha256 e10c50478794ca12), its SDC, floorplan files,
       seal ring, synthesized netlist and ``final.def``
     - f3d80b09650e749e
   * - t14r
     - t14 with the net on ``spare_clock_enable/Q`` renamed to ``spare_clock_enable_q`` in the routed
       database and in ``final.def`` (one DEF line), and nothing else changed
     - e140beb945f0bf7f

The second layout exists because t14 names the enable flop and the net on its output alike
(``spare_clock_enable``). DEF keeps components and nets apart, but a Verilog module cannot hold an
instance and a wire of one name, and sign-off's netlist reader stops on t14's own final netlist::

   ERROR: Cannot add cell `\spare_clock_enable' because a signal with the same name was already created

The base layers must rename that net before release 1.4 is signed off, since the same reader fails on
the start of the frozen check and on release 1.4's own equivalence. t14r stands for t14 with that
rename, so that the trial's own checks can run.

The change
----------

``eco/trial_1_4.eco`` starts the spare clock and uses islands 000 and 006, which lie 1.9 um from the
line monitor's and the device engine's cells (``make trial`` reports the distance; both are the
islands sited beside those units). Each source register has over 4.9 ns of setup slack at the slow
corner and keeps a fanout of 8 or less with its new load.

.. list-table::
   :header-rows: 1

   * - Unit
     - Spares
     - Data inputs
   * - line monitor (``u_core.u_clock_reset.u_line_monitor``)
     - ``spare_i000_xor2``, ``_flop0``, ``_buf_weak``, ``_flop1``, ``_and2``
     - flop0 takes ``unit_ticks[1] ^ unit_ticks[3]`` through the XOR, flop1 takes ``unit_ticks[4]``
       through the weak buffer, and the AND of both flops is left open
   * - device engine (``u_core.u_device_engine``)
     - ``spare_i006_xor2``, ``_flop0``, ``_flop1``, ``_nand2``
     - flop0 takes ``fetch_data[49] ^ fetch_data[50]``, flop1 takes ``fetch_data[19]`` directly, and
       the NAND of both flops is left open
   * - spare clock root
     - none
     - ``spare_clock_enable/D`` moves from ``spare_clock_lo`` to ``spare_clock_hi``

Each flop's ``RESET_B`` is named in the change on its island's high tie, where it stays. Three versions
of the change file were built on t14 with ``make trial BUILD=build/t14``. The slack below is the
flow's own extraction, as the stage reports it:

.. list-table::
   :header-rows: 1

   * - Version
     - Fast hold into the flops (ns)
     - Die's fast hold (ns)
     - Finding and fix
   * - 1
     - 0.062 to 0.149
     - 0.062
     - ``unit_ticks[4]`` straight into ``spare_i000_flop1``: the line monitor's registers sit behind its
       root gate and an enable gate, and their clock arrives 0.122 ns before the spare flop's. The weak
       buffer of the island went into that path.
   * - 2
     - 0.106 to 0.149
     - 0.099
     - sign-off's electrical check on t14: ``unit_ticks[2]`` already drove 8 pins, and the XOR made it 9
       (at most 8). The XOR takes ``unit_ticks[1]`` (fanout 4) instead.
   * - 3
     - 0.106 to 0.149
     - 0.099
     - this version

The hold path of version 1 at the fast corner (report of the trial's database)::

   0.900 ^ u_core.u_clock_reset.u_line_monitor.unit_ticks[4]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   1.072 v spare_i000_flop1/D (sg13g2_dfrbpq_1)
   1.022 ^ spare_i000_flop1/CLK (sg13g2_dfrbpq_1)
   0.050 uncertainty, -0.030 reconvergence, -0.032 library hold time: 1.009 required, slack 0.062

The stage
---------

``make trial`` copies ``$(BUILD)``'s floorplan files, synthesized netlist and SDC into
``$(BUILD)/trial``, runs ``flow/metal_eco.tcl`` on ``$(BUILD)``'s timing ECO database as the flow variant
``trial``, and finishes with the release's steps and ``$(BUILD)``'s seal ring. The script is release
1.3.1's, with four changes: a pin line may move a pin of a dont_touch cell or net (the spare clock root
and its ties), an input named with its own tie stays as it is, every pin of the change is checked on its
named net after routing (FLW-7820), and the slack is reported through every input that the change
connects. ``make trial-bad`` runs the stage on ``tests/cases/trial_wrong_net.eco``, whose pin line names
the wrong old net, and sees it stop with FLW-7814. The script still makes release 1.3.1: ``make trial
BUILD=build/r13 TRIAL_ECO_FILE=eco/release_1_3_1.eco``, on a copy of release 1.3's build, gave a
``final.def`` equal to release 1.3.1's (sha256 3eddf50b1da36fa6) in 1 min 42 s, after which the latency
step stopped with FLW-7901, since release 1.3.1 uses no spare flop. On t14, version 3 (``make trial BUILD=build/t14``,
2 min 3 s on four threads) gave::

   metal eco: 25 pins of the change on their named nets
   metal eco: 9 spare cells used, 7 new nets, 19 nets routed again
   metal eco: after the change, fast corner, worst setup 3.711 and hold 0.099 ns

The trial's ``final.def`` has sha256 e55188d0a2116ea9 on t14 (the same when built again) and
d080b4e42e64a518 on t14r. The router reported 0 violations and 0 antenna violations. The 19 nets are the 6 register nets that
gained a spare load, the 4 tie nets of the two islands, ``spare_clock_lo`` and ``spare_clock_hi``, and
the 7 new nets, from 4.0 um (``eco_device_flop1``) to 106.8 um (``unit_ticks[3]``). The die's worst
slack of the flow's extraction is the same before and after the change at every corner (slow 0.349 and
0.296, typical 2.787 and 0.172, fast 3.711 and 0.099 ns setup and hold).

.. list-table:: Paths through the change, version 3 on t14 (ns)
   :header-rows: 1

   * - Data input
     - Slow setup
     - Typical hold
     - Fast hold
   * - ``spare_i000_flop0/D`` (through the XOR)
     - 7.242
     - 0.205
     - 0.106
   * - ``spare_i000_flop1/D`` (through the weak buffer)
     - 7.405
     - 0.229
     - 0.121
   * - ``spare_i006_flop0/D`` (through the XOR)
     - 7.181
     - 0.268
     - 0.149
   * - ``spare_i006_flop1/D``
     - 7.455
     - 0.207
     - 0.109

Clock latency
-------------

The stage ends with ``flow/spare_latency.tcl``, one session for each corner on the trial's routed
database, with the ECO stage's extraction. It takes every spare flop whose data input has left its
island's ties, finds the unit that owns the registers behind that input, and writes the rising edge's
early and late arrival at the flop's clock pin beside those of the unit's registers, in
``$(BUILD)/trial/spare_latency_slow.tsv`` and ``_fast.tsv``. Version 3 on t14 (the two flops of each
island differ by 1 ps at most):

.. list-table:: Clock latency in ns, spare flops late, unit's registers from the earliest early arrival to the latest late one
   :header-rows: 1

   * - Corner
     - Island 000 flops
     - Line monitor, 92 registers (mean late)
     - Island 006 flops
     - Device engine, 794 registers (mean late)
   * - slow_1p08V_125C
     - 2.529
     - 1.989 to 2.536 (2.450)
     - 2.523
     - 2.252 to 2.676 (2.568)
   * - fast_1p32V_m40C
     - 1.022
     - 0.786 to 1.012 (0.976)
     - 1.034
     - 0.921 to 1.112 (1.048)

The spare clock's delay line puts the spare flops within the units' range, later than the line
monitor's mean by 0.08 ns at the slow corner and earlier than the device engine's by 0.05 ns. The line
monitor's earliest registers (``attach``, ``fs_revert``, ``disconnect_event`` and ``connect_event`` at
0.786 ns fast) arrive 0.236 ns ahead of the spare flops, so a fix that takes one of them straight into a
spare flop needs a spare buffer or gate in the path for hold.

Sign-off
--------

Both runs were made on the files of this change, each with its own output folder::

   signoff run signoff/trial.toml -D layout=build/t14 \
     --only frozen,equiv,rtl,slack,clocks,electrical,constrained -j 4 --out build/signoff/trial_t14
   signoff run signoff/trial.toml -D layout=build/t14r \
     --only frozen,equiv,rtl,slack,clocks,electrical,constrained -j 4 --out build/signoff/trial_t14r

On t14, equiv, rtl and frozen stopped at the netlist reader as above, electrical failed as on t14r, and
slack (with the same figures as on t14r), clocks and constrained passed. On t14r every check passed but
electrical::

   PASS  equiv        6 of 6 items passed, 56 s
   PASS  frozen       5 of 5 items passed, 86 s
   FAIL  electrical   13 of 19 items passed, 92 s
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_0__00879_/Y 9 (at most 8)
   PASS  slack        36 of 36 items passed, 93 s
   PASS  rtl          6 of 6 items passed, 116 s
   PASS  constrained  19 of 19 items passed, 149 s
   PASS  clocks       19 of 19 items passed, 149 s

The fanout that fails is the base's: the net at the core clock root drives the seven unit root gates,
the spare clock's gate and the ungated registers' delay line. ``signoff run --only electrical`` with a
copy of the configuration whose files name t14's own ``final.def`` (kept outside the repository) fails
on the same pin in all six items. A metal-only change
cannot mend it without moving a clock load. The frozen check found 0 changes to the base layers, ports,
pins, pin order and outline against t14r's ``final.def``, with 0 cells added, removed, resized or moved,
and counted 20 nets rerouted. equiv and rtl proved 8,751 registers' next states and 39 outputs with
``scan_en`` and ``test_mode`` at 0.

.. list-table:: Sign-off slack of the trial on t14r (ns)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, slow_1p08V_125C
     - 0.349
     - 0.295
   * - func, typ_1p20V_25C
     - 2.794
     - 0.171
   * - func, fast_1p32V_m40C
     - 3.716
     - 0.099
   * - shift, slow_1p08V_125C
     - 1.180
     - 0.295
   * - shift, typ_1p20V_25C
     - 4.049
     - 0.171
   * - shift, fast_1p32V_m40C
     - 5.676
     - 0.099

Sign-off's worst hold (0.099 ns, a synchronizer stage into a scan input of the UTMI port) and worst
setup (0.349 ns) lie outside the change. Sign-off reports only the worst path of each item, so the
slack through the spare flops rests on the flow's extraction above.

What was not checked
--------------------

The routing, antenna, DRC and LVS checks, power, IR drop, gate-level simulation, structure and crossings
were not run on the trial, so its GDS is not checked against the kit's rules. Sign-off was not run on
t14's own layout beyond the electrical check, so the trial's figures are not set against it. The change
was built on t14 and t14r only; the release run repeats it on the final layout of release 1.4, whose
island sites may move, and must first check that islands 000 and 006 still lie beside their units and
that each source register keeps its slack and fanout.

On release 1.4's layout
-----------------------

The sections above were written on a development build of release 1.4 (``t14``) with island 000 for the
line monitor. On the release layout (``final.def`` 1c59a4671cc4e3b7) the change file takes island 010
instead, whose flops arrive nearest the unit's registers (run 89). ``make trial`` (run 92, 2:17) and
``signoff run signoff/trial.toml --only frozen,equiv,rtl,slack,clocks,electrical,constrained``:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - frozen (base layers, ports, pins, pin order, outline against release 1.4)
     - PASS, 5 of 5
   * - equiv, rtl
     - PASS
   * - slack, both modes, every corner
     - PASS; setup +0.367 ns, hold +0.106 ns, as the base layers
   * - clocks, electrical, constrained
     - PASS
   * - i010 flops, slow / fast (late arrival)
     - 2.535 / 1.030 ns; line monitor 2.029 to 2.582 / 0.796 to 1.029 ns
   * - i006 flops, slow / fast
     - 2.542 / 1.040 ns; device engine 2.271 to 2.778 / 0.926 to 1.166 ns

At the fast corner the line monitor's spare flops arrive 1 ps after the unit's latest register. Routing,
antenna, DRC, LVS, power, IR and the gate-level runs were not run on the trial.
