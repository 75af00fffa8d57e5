r33: insertion delay of release 2.1 by both extractions
=======================================================

Sign-off's extraction gives the long wide-rule clock nets about three times the resistance of the layout tool's, so the SRAM clock pins of release 2.1 arrive 8 to 14 ps later by it. The insertion-delay check (``make insertion-delay``) now reads each ``clk_core`` sink at the later of the two extractions: the flow's SPEF and the slow-corner SPEF that the sign-off command writes into its output folder. Each SPEF is timed in a session of its own and the figures are combined sink by sink. ``make signoff`` passes sign-off's SPEF of the layout's 1.25 GHz configuration.

The check was run at commit ``c7dde32`` on the layout of release 2.1 as its release run r32 built it: the final DEF and SPEF of ``build/flow/final`` and ``parasitics/SS.spef`` of its sign-off of ``shiojiri_me_1250``.

::

    latency: max 316.4 ps, min 138.8 ps, mean 276.4 ps, limit 350 ps
    worst sink u_current.beat_data[58]$_DFF_P_/CLK, latest by extraction 2: 302.7 ps by extraction 1, 316.4 ps by extraction 2
    sinks latest by each extraction: 0 by extraction 1, 8425 by extraction 2
      register: max 316.4 ps, min 208.3 ps
      clock gate: max 282.3 ps, min 138.8 ps
      SRAM: max 206.2 ps, min 175.4 ps
    insertion delay: pass

.. list-table::
   :header-rows: 1

   * - sinks
     - flow's extraction, ps
     - sign-off's extraction, ps
     - later of both, ps
   * - registers
     - 200.5 to 302.7
     - 208.3 to 316.4
     - 208.3 to 316.4
   * - register clock gates
     - 130.1 to 267.8
     - 138.8 to 282.3
     - 138.8 to 282.3
   * - SRAM clock pins
     - 166.7 to 194.3
     - 175.4 to 206.2
     - 175.4 to 206.2

Every sink is later by sign-off's extraction, by 8.6 ps on average. The SRAM pins are 8.3 ps (``u_current.u_ram1``) to 14.4 ps (``u_vectors.u_above_ram``) later. Release 2.1's insertion delay by this reading is 316.4 ps against the 350 ps cap, where the flow's extraction alone gave 302.7 ps.

The planted case of ``make own-checks-bad`` holds one register and one SRAM on ``clk_core`` with two SPEFs, the second of which gives the wire to the SRAM three times the resistance. The check passes on the first SPEF alone and fails on both in either order, naming the extraction that gave the worst sink. A named SPEF that is missing fails the check.
