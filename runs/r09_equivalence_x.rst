r09: x sources in the equivalence reference
===========================================

Up to r06 the equivalence job of CI ran with ``golden_x: dont_care``, because the findings of the reference built from the RTL named ``x Const`` and ``x Index`` in ``shiojiri_me``. Under that setting an x of the reference lets the netlist take any value there, so the job proved less than it seemed. The reference was written from the RTL at ``38af895`` and every x cell in it was traced to its source.

.. list-table::
   :header-rows: 1

   * - finding
     - cells in the reference
     - RTL
     - cause
   * - ``x Index``
     - eight 20-bit muxes with an x input behind a shift of ``lambda_more``
     - ``decision.sv``, ``weight_of``
     - ``lambda_more[exponent[1:0] - 2'd1]`` indexes a three-entry table with a two-bit value, so index 3 lies past its end. The outer select never took that branch, but simulation gives x there and synthesis any value.
   * - ``x Const``
     - three one-bit ``$pmux`` cells with an x default
     - ``config_sync.sv``, ``request``, ``carrying`` and ``status_request``
     - an ``if`` and ``else if`` chain after the reset branch, which the reference writes as a priority mux with an x default and an enable
   * - ``x Const``
     - one two-bit ``$pmux`` with an x default
     - ``sequencer.sv``, ``block_present``
     - the same pattern, with ``frame_start`` and ``advance`` as its two conditions

Each was removed at its cause in ``5f6077e``. The lambda table has four entries, 7, 9, 11 and 13 times lambda, and is indexed by ``exponent[1:0]`` directly, so no index can leave it. The four registers are written as one next-state term each (for example ``request <= start | (request & ~acknowledge_synced)``), which is the same function, since ``start`` already requires ``~acknowledge_synced``. The reference written again has no x, z, undriven, full-case or parallel-case finding, and its x cells are gone. The RTL bench (all twelve runs), the fabric, pixel-path and four-state reset tests passed on the changed RTL.

The job picks its setting from the findings, so it now runs with ``golden_x: free``, under which the netlist must agree with the reference whatever an x of the reference holds. Run on the placed netlist of ``ccce86f``, it ended::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
    (not paired one to one), assuming inputs held at constants: scan_en=0; ...

Should a later finding name an x again, the job falls back to ``dont_care`` by itself. The setting it ran with is in ``job.yaml`` beside its log.
