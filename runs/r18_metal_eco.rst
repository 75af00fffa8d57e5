r18: the metal-only ECO of release 1.3 and its sign-off
=======================================================

Release 1.3 stores the framing state with each result and drives it on ``res_data[39]``, made in metal alone on the routed database of release 1.2 with its spare cells. This development build took ``afe624f`` at 8 threads in an empty build folder (the working tree also held the rule and script of ``make eco-picture``, committed next as ``b4b95db``, which the layout and the sign-off do not read). It ran ``make final``, which rebuilt release 1.2 from its sources, then ``make eco-final`` (2 minutes 19 seconds from the patched synthesis to the final GDS), ``make eco-equivalence``, the patched bench with its planted faults, and ``make signoff SIGNOFF_FLAGS=--record`` (27 minutes), which signed off the ECO's layout on ``signoff/shiojiri_me_eco.toml`` and wrote its figures into ``runs/signoff.csv``. ``make views VIEW_RUN=r18`` followed on the same build.

The start: release 1.2 rebuilt
------------------------------

``make final`` rebuilt the routed release 1.2 from the committed sources. Its final DEF and netlist have the SHA-256 sums of release 1.2's release build (r17)::

    f0aacff4d595855465b79bff2e29f6c0ffcec6a9cac8066fbe75f3c07c8cf951  build/flow/final/shiojiri_me.def
    eb6ac8b0b0daff63a8a4841e3ce8e275814d07d4c7e684670a41f7adefefb3f2  build/flow/final/shiojiri_me.v

This DEF is the ``[frozen]`` start of the ECO's configuration.

Netlist step
------------

The patched RTL was synthesized as the release was (51,176 cells by the sign-off command's count; the release's synthesis has 51,491, since synthesis optimizes the patched RTL afresh), and that netlist is the reference of ``equiv``. The comparison of the release's synthesized netlist with the patched one gave one changed port, ``res_data[39]``, and, register by register, two registers that only the patched netlist has, ``u_result.head[55]`` and ``u_result.tail[55]``; no register of the release changed::

    eco: changed points: res_data[39]
    eco: registers of the patch alone: u_result.head[55]$_DFF_P_ u_result.tail[55]$_DFF_P_

The cone of ``res_data[39]`` and the two registers is five cells in the patched netlist, the two registers among them. Its gates, synthesized again onto the spare kinds alone (``build/eco/metal/cone.v`` to ``mapped.v``), reading through the release's inverters and buffers, are one NAND2, one OAI22 and four inverters, with five inputs: three release nets (the inverted outputs of both framing flags, ``_008168_`` and ``_008169_``, and the result buffer's ``kept == 0`` select ``_043671_``) and the two new flops' outputs. One inverter, of the select, is taken from the release, which already has that complement (``_043672_``), so five gates go onto spares.

Mapping
-------

``eco/spare_map.py table`` wrote the table, which is committed as ``eco/spare_map.tsv``, and the layout step checked that it still follows from the routed release (``eco: the committed mapping follows from the routed release``):

============================  ===================  ==================  =======  ===========  ============================
item                          cell                 spare               cluster  distance um  beside
============================  ===================  ==================  =======  ===========  ============================
``u_result.head[55]``         SDFHx1               spare_c44_sdfh_1    c44      13.3         ``u_result.head[1]``
``u_result.tail[55]``         SDFHx1               spare_c44_sdfh_2    c44      9.1          ``u_result.tail[12]``
``_04_`` (OR of the flags)    NAND2x1              spare_c44_nand2_1   c44      52.0         -
``_06_``                      INVx1                spare_c44_inv_1     c44      -            -
``_07_`` (head's choice)      OAI22x1              spare_c44_oai22_1   c44      20.7         -
``_08_``                      INVx1                spare_c44_inv_2     c44      -            -
``_09_`` (``res_data[39]``)   INVx1                spare_c33_inv_1     c33      -            -
============================  ===================  ==================  =======  ===========  ============================

The distance of a gate is to the mean of the release's drivers that it reads; a gate that reads only new cells has none. Cluster c44, the cluster beside the candidate unit, holds both flops and four of the gates. Its two inverters went to ``_06_`` and ``_08_``, so the third inverter came from c33, the next cluster with a free one.

Spares used and left: 7 of 630 used, 6 in c44 and 1 in c33. Cluster c44 keeps 8 of its 14 cells (two BUF, one NAND2, two NOR2, the AOI22, the XOR2 and the tie cell), c33 keeps 13, and the other 43 clusters keep all 14. No spare buffer was used: no new path needed a hold delay or a repeater, and both buffers of c44 stay free.

Rewiring and routing
--------------------

The edit stage rewired the routed release 1.2 database with no cell added, removed, moved or resized (``metal: 7 spares used, 27 pins moved, 20 nets changed, 621354 cells as in the release``):

- ``spare_c44_sdfh_1`` is clocked from ``clknet_clone_2_u_result_u_head_gate_u_icg``, the leaf net of ``u_result.head[1]``, and scanned just ahead of it; ``spare_c44_sdfh_2`` from ``clknet_clone_2_u_result_u_tail_gate_u_icg``, the leaf of ``u_result.tail[12]``, just ahead of it. Their scan enables come from the ``scan_en`` tree nets of those registers (``net274``, ``net243``).
- The select ``_043671_`` drives only the hold buffer ``hold9243`` in the release, whose output ``net9047`` the release's own loads read, so the OAI22 reads ``net9047``.
- The port buffer ``_103058_`` of ``res_data[39]`` leaves the tie net ``net7288``, which still ties bits 59 to 63, for the new inverter's output.
- Unused inputs of the used spares stay on their clusters' tie nets.

The 20 changed nets are the seven outputs of the used cells, the four release nets that the cone reads (``_008168_``, ``_008169_``, ``_043672_``, ``net9047``), the clock, scan-enable and scan-in nets of the two flops (``clknet_clone_2_u_result_u_head_gate_u_icg``, ``clknet_clone_2_u_result_u_tail_gate_u_icg``, ``net274``, ``net243``, ``_000128_``, ``net13652``), the tie nets of c44 and c33 and the tie net that the port buffer left (``net7288``). That is the derivation of the goal ``nets_rerouted`` at most 20 in the configuration. They were routed in a scratch design in which the other 72,513 nets were held as fixed shapes, 562 um of wire on M2 to M7 in 6 seconds, and their wiring was spliced into the edited DEF. The final stage found ``check_wiring`` 0 faults, 0 routing violations, 0 antenna violations, every read input with its port buffer, and every spare of release 1.2 present and unmoved::

    spares: 630 in the layout, 630 listed with their places, 0 differ
    spares: 7 used

New paths
---------

The final stage timed every new path on extracted wires, at SS for setup in the functional mode and at FF for hold in both modes. Slacks in ps:

============================================  ======  ========  =========
path                                          SS max  FF hold   FF hold
                                              func    func      shift
============================================  ======  ========  =========
``res_ready`` to ``head[55]`` D               210.5   25.8      25.8
``head[7]`` to ``head[55]`` SI                677.5   44.3      44.3
``ref_framing`` to ``tail[55]`` D             560.9
``cur_framing`` to ``tail[55]`` D                     42.7      42.7
``clip_vectors[19]`` to ``tail[55]`` SI       652.0   34.4      34.4
``head[55]`` to ``head[1]`` SI                695.4   38.1      38.1
``tail[55]`` to ``tail[12]`` SI                       31.9      31.9
``head[55]`` to ``res_data[39]``              194.7   99.3
============================================  ======  ========  =========

The D and SI rows are the worst path to each of those pins (``report_checks -to`` the pin) and the others the worst through the new nets, so a D row shows the one flag or input whose path is worst. The path from ``tail[55]`` to ``head[55]`` (through ``spare_c44_inv_1``, the OAI22 and ``spare_c44_inv_2``), which the review singled out, ends on ``head[55]``'s D pin, whose worst hold path at FF is +25.8 ps, so its own hold slack is at least that. The worst new hold path, +25.8 ps, is above the design's worst hold slack of +17.6 ps. The flow's own report of the whole design: setup +42.8 ps and hold +18.9 ps, as for release 1.2 (+42.3 ps and +18.9 ps).

Scan chains: chain 6 grows from 1,157 to 1,159 flops and still inverts; the other chains are unchanged. The chain report is traced from the final layout, and the scan shift test follows it.

The command's report
--------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 59 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 85 s
    PASS  bench        16 of 16 items passed, 178 s
    PASS  design       14 of 14 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 258 s
    PASS  placement    4 of 4 items passed, 284 s
    PASS  grid         7 of 7 items passed, 317 s
    PASS  frozen       7 of 7 items passed, 325 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  crossings    6 of 6 items passed, 330 s
    PASS  coverage     3 of 3 items passed, 333 s
    PASS  electrical   13 of 13 items passed, 450 s
    PASS  parasitics   3 of 3 items passed, 453 s
    PASS  slack        42 of 42 items passed, 455 s
    PASS  corners      11 of 11 items passed, 456 s
    PASS  lvs          7 of 7 items passed, 475 s
    PASS  rtl          7 of 7 items passed, 555 s
    PASS  macros       15 of 15 items passed, 648 s
    PASS  routing      6 of 6 items passed, 775 s
    PASS  power        4 of 4 items passed, 1000 s
    PASS  gatesim      24 of 24 items passed, 1099 s
    PASS  ir           2 of 2 items passed, 1296 s
    PASS  exceptions   3 of 3 items passed, 1417 s
    PASS  clocks       16 of 16 items passed, 1417 s
    PASS  constrained  19 of 19 items passed, 1417 s
    PASS  sdc          23 of 23 items passed, 1418 s
    PASS  drc          3 of 3 items passed, 1534 s
    PASS  mutants      2 of 2 items passed, 1574 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_block=122.93 synth_cells=51176 die_area_um2=45884 core_area_um2=43944 cell_area_um2=9363.6 wire_length_um=5.3817e+05 power_mw=96.03 period_ns=0.893 setup_slack_ns=0.053582 hold_slack_ns=0.017567 timed_endpoints=36440 exceptions=14 excepted_endpoints=360 max_delays_ns=0.893
    SIGNOFF PASS shiojiri_me: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From the report: ``frozen`` found 0 changes of ports, pins, pin order, outline, base layers and clock tree, the two new clock sinks being the two names excepted, and its figures were 0 cells added, removed, moved and resized and 20 nets rerouted, which ``goals`` held to the configuration's limits. ``structure`` found no unlisted constant output, so ``res_data[39]`` switches and the allowance no longer names it. ``equiv`` proved 8,264 registers and 102 outputs equal to the patched synthesis. ``electrical`` found every digital port with its buffer. Setup at SS +53.6 ps (``u_sequencer.next_index[3]`` to ``u_vectors.ready``), hold at FF +17.6 ps in both modes (``u_sad.previous_for_even[9]`` to a scan input), static drop 2.69% on VDD and 2.62% on VSS, 96.03 mW on the workload, lines and branches 100%, mutants 29 of 30 and 19 of 20 in control.

The project's own checks::

    insertion delay of clk_core at the slow corner: max 283.4 ps, min 131.5 ps, mean 265.7 ps, limit 350 ps (pass)
            SRAM clock pins 168.8 to 200.8 ps
    vt mix: RVT 60.5%, LVT 24.5%, SLVT 15.0% of 64,084 standard cells, 630 of them spares (pass)
            without the spares RVT 60.1%, LVT 24.8%, SLVT 15.1%
    scan shift: 8262 scan flops in the netlist, 2 of them used spares, besides 88 unused spares, 8262 on the chains
            8 passed, 0 failed
    port buffers: FAIL ahb_hwdata[2]: first cell hold12175 lies 63.24 um from the pin (the planted fault, as it must)

The Vt mix leaves the spares out by their name, so its second column leaves out the seven used spares too; all seven are RVT cells of drive 1, so the figures do not move at the shown precision.

Other checks of the same build
------------------------------

- ``make eco-equivalence``: the placed release netlist, rewired by the same edit script with the two spare flops named as the patched registers, proved equal to the patched RTL in 25 seconds (``EQUIVALENT (exit 0)``). Before the flops took those names, the same proof ended INCONCLUSIVE after 875 seconds in a CI run, since it had to search for their partners.
- The patched bench, in the simulator one thread a run: the twelve runs passed, each framing case printing where bit 39 turned to 1 (for example ``bit 39 is 0 on 2 results taken after the wrong tlast at 2295.457 ns, and 1 from result 35 on`` in ``test=odd_rows``, and the wrong ``tlast`` taken on the edge of a result push in ``test=core_reset``). ``make eco-bench-bad`` failed all three planted faults with their expected messages.

Views against release 1.2
-------------------------

``make views VIEW_RUN=r18`` wrote the views from the ECO's final layout and read every one back (``views: 5 passed, 0 failed``, 1,210 slacks of 625 ports within 5 ps of the block, reset check on the netlist 3,152 passed). For comparison, the same command with ``VIEW_SOURCE_DIR=build/flow/final VIEW_DIR=build/views12`` wrote views of the rebuilt release 1.2 layout in the same build (also 5 passed). Against them:

- The abstract has the same lines, with the VDD and VSS pins written in the other order. The two SDC files differ only in the reference register of ``clk_core`` (``u_sad.gen_position[8].accumulator_sum[4]`` for ``u_decision.weight_y[36]``, both 0.68 ps from the mean arrival).
- ``res_data[39]`` gains rising-edge arcs from ``clk_core``; release 1.2's model has none for it.
- The block's worst slacks by port group, setup at SS and hold at FF, from the read-back tables::

      group          setup SS 1.2  setup SS 1.3   hold FF 1.2  hold FF 1.3
      res_ input           119.48         85.17         31.31        25.74
      res_ output          169.43        179.27         63.59        66.04
      ref_ input            64.43         61.39         19.31        19.22
      col_ output          166.78        160.16         59.63        59.69
      cur_ output          152.95        146.35        136.63       136.49

  ``res_ready``'s paths run through the result buffer's select (``net9047`` behind ``hold9243``) and its complement (``_043672_``), which now also reach ``spare_c44_oai22_1``. The other groups move by up to 6.6 ps at SS; their cause was not traced.

Against release 1.2 (r17)
-------------------------

Setup +53.1 ps to +53.6 ps (the sign-off command extracts the whole layout again; r17's record does not name its worst path, and what moved the 0.5 ps was not traced), hold +17.6 ps unchanged, power 96.03 mW unchanged at the shown precision, static drop 2.69% and 2.62% unchanged, wire length 537,823 um to 538,166 um, timed endpoints 36,430 to 36,440, insertion delay 283.4 ps unchanged, standard cells 64,084 unchanged, of them 7 spares now used. The abstract and the pins are unchanged (``frozen``).

As before, the command's DRC deck ran on its own sample of windows, the SRAM figures rest on typical-only views and are estimates, and the dynamic drop was not analysed.
