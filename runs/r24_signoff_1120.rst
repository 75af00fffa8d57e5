r24: sign-off of the release 2.0 layout at 893 ps
=================================================

The layout of run record r23 (``b618951``), unchanged, was signed off whole on ``signoff/shiojiri_me.toml``, the configuration of the 1.12 GHz grade, with ``--record``, which replaced the level's figures of release 1.3 in ``runs/signoff.csv``. Only ``clk_core``'s period differs between the two configurations: both include ``signoff/implementation.toml``, and the functional constraints take the period from the grade. The verdict was SIGNOFF PASS in 27 minutes::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS shiojiri_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r19)
     - r24, the release 2.0 layout at 893 ps
   * - setup slack, SS
     - +53.6 ps
     - +114.4 ps
   * - hold slack, FF
     - +17.6 ps
     - +16.8 ps
   * - power, workload at TT
     - 96.03 mW
     - 96.21 mW
   * - static drop, VDD and VSS
     - 2.69%, 2.62%
     - 2.04%, 1.79%
   * - port skew, SS, against 44.7 ps
     - within the limit
     - 23.5 ps

The longest ``set_max_delay`` is now 800 ps in both configurations, since the crossing and reset bounds of one period are set at the faster grade's period for both. The bench, coverage and mutants gave the figures of r23, as they take the same sources. The SRAM figures are estimates, the DRC deck ran on its own sample of windows, and the dynamic drop was not analysed.
