r41: both layouts of release 3.1 and their sign-off at both grades
==================================================================

The crossing of run r40 changes the RTL, so both layouts were implemented again from synthesis with the flow scripts, outlines, macro places, pin tables and spare clusters of release 3.0, by ``make final`` and ``make final OUTLINE=portrait`` at 8 threads on the sources of ``d542c47``. No later commit changes an input of the flow. ``make signoff SIGNOFF_FLAGS=--record`` then signed off all four levels, one after the other, with the project's own checks after each layout, and wrote the figures into ``runs/signoff.csv``. ``make views-layout VIEW_RUN=r41`` wrote each layout's views and read them back, and ``make picture`` drew both layouts.

Synthesis gives 51,991 cells by the sign-off command's count, against 51,541 in release 3.0, for two new registers and a few gates. The mapping of the rest moved by about 450 cells at nearly the same area, 20,998 um2 with the macros, 47.8% of the core against 47.7%.

Verdicts::

    SIGNOFF PASS shiojiri_me_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shiojiri_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shiojiri_me_portrait_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shiojiri_me_portrait: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every level drew the same mutants and left the same four control mutants alive (run r40). ``crossings`` passed with the new registers, ``released`` into three of them included.

.. list-table::
   :header-rows: 1

   * - figure
     - landscape 3.0 (r30)
     - landscape 3.1
     - portrait 3.0 (r38)
     - portrait 3.1
   * - setup at 800 ps, SS
     - +19.8 ps
     - +27.9 ps (``u_sequencer.next_index[8]`` to ``u_vectors.ready``)
     - +31.2 ps
     - +37.5 ps (``u_decision.weight_y[0]`` to ``u_decision.rate[216]``)
   * - setup at 893 ps
     - +112.8 ps
     - +120.9 ps
     - +124.2 ps
     - +130.5 ps
   * - hold at FF
     - +3.8 ps (``scan_in[0]``)
     - +8.4 ps (``u_vectors.u_above_ram`` ``wd_in[50]``)
     - +11.6 ps (``col_data[52]``)
     - +12.8 ps (``col_data[53]``)
   * - port-register skew at SS
     - 37.3 ps
     - 33.2 ps
     - 28.9 ps
     - 32.4 ps
   * - insertion delay, later of both extractions
     - 316.4 ps
     - 303.4 ps
     - 310.4 ps
     - 311.7 ps
   * - the same by the flow's extraction
     - 302.7 ps
     - 292.8 ps
     - 306.7 ps
     - 303.4 ps
   * - standard cells routed, hold buffers
     - 62,759, 3,626
     - 64,093, 3,506
     - 62,462, 2,948
     - 65,096, 3,045
   * - Vt mix RVT, LVT, SLVT
     - 55.5%, 30.3%, 14.2%
     - 56.7%, 28.1%, 15.3%
     - 58.6%, 29.8%, 11.7%
     - 51.1%, 31.9%, 17.0%
   * - power at 1.25 and 1.12 GHz
     - 77.38, 69.46 mW
     - 77.21, 69.30 mW
     - 77.39, 69.46 mW
     - 78.14, 70.14 mW
   * - static drop VDD, VSS at 1.25 GHz
     - 1.23%, 1.08%
     - 1.23%, 1.08%
     - 1.44%, 1.52%
     - 2.24%, 1.58%
   * - reset path to ``ref_tready`` at SS, slack
     - 54.95 ps
     - 48.9 ps
     - 50.1 ps
     - 14.9 ps
   * - longest pin to first cell
     - 39.4 um (``clk_fabric`` root)
     - 38.1 um (``ref_tlast``)
     - 20.0 um (``clk_fabric`` root)
     - 23.5 um (``col_valid``)

The figures of 3.0 are those of the README of that release. The portrait's worst drop lies at ``clock_sram_current_buffer_south`` (41.6, 95.9 um), the buffer that drives the current-block RAMs' clock gates, as in release 3.0, and is 0.8 points higher. Its cause was not traced. The landscape's ``ref_tlast`` now reaches a repair buffer (``rebuffer408``) 38.1 um from its pin before its port buffer, inside the 40 um rule. Neither was changed.

The project's own checks on each layout::

    insertion delay: pass        (landscape 303.4 ps; SRAM pins 177.3 to 209.9 ps)
    reset path: pass             (ref_tready 48.92, col_ready 56.41, cur_tready 156.64, res_valid 184.96 ps at SS)
    vt mix: pass                 (64,093 cells, 630 unused spares)
    scan_shift_tb: 8 passed, 0 failed
    port buffers: FAIL ahb_hwdata[2]: first cell input9651 lies 62.59 um from the pin, over the limit of 40 um
    insertion delay: pass        (portrait 311.7 ps; SRAM pins 220.8 to 248.0 ps, registers 258.2 to 311.7 ps)
    reset path: pass             (ref_tready 14.85, col_ready 67.12, cur_tready 149.69, res_valid 118.45 ps at SS)
    vt mix: pass                 (65,096 cells, 588 unused spares)
    scan_shift_tb: 8 passed, 0 failed
    port buffers: FAIL ahb_hwdata[2]: first cell input8830 lies 62.37 um from the pin, over the limit of 40 um

The port-buffer lines are the check on its planted fault, which must fail. The views of both layouts read back::

    views: every read-back check fails on its planted fault, as it must
    views: 5 passed, 0 failed          (landscape; every port within 0.78 ps of the block at SS, 0.48 ps at FF)
    views: every read-back check fails on its planted fault, as it must
    views: 5 passed, 0 failed          (portrait; every port within 0.97 ps of the block at SS, 0.65 ps at FF)
