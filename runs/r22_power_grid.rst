r22: power grid for the 1.25 GHz grade
======================================

At 800 ps the workload power rose from 96.0 mW to 107.1 mW and the static drop on VDD reached 3.00% (run record r21), the specification's limit. The drop maps of release 1.3 (r19) and of r21 put the worst point at the same place: the supply pins of the four current-block RAMs in the west column (``u_current.u_ram0`` to ``u_ram3``, 0.6790 V at ``u_ram1`` in r21), 13 mV below the worst standard cell (0.6920 V). The drop from the M9 straps down to the M5 straps is small, since every standard cell sees at most 7.95 mV. The loss lies between the M5 straps and the RAMs' M4 rails: each RAM is 8.36 um wide, and its 18 M4 rails a rail meet only one or two of the core's 0.12 um M5 straps at their 5.4 um pitch.

The M9 straps, which are the block's supply pins in the abstract, keep their places and widths, and M8, M7 and M6 are unchanged. The four RAMs get a grid of their own (``current_rams`` in ``flow/pdn.tcl``): M5 straps of 0.12 um at a 1.08 um pitch over each RAM, five times as dense as the core's, joined down to the M4 rails and up to the M6 straps. The grid's halo is 0, so the core's straps run up to the RAM's edge, because with the macro halo of 2 um two row rails beside ``u_ram0`` and ``u_ram3`` were left without a via (PDN-0257). The added straps lie over the RAMs, where no standard cell stands.

The layout of ``7917569``, which also holds the reset gating and the port-register step, was built to GDS and signed off whole on ``signoff/shiojiri_me_1250.toml`` with ``--record``. Every check passed but ``clocks``, on the skew of one register of a port path (run record r23). Its drop, with the same macro figures and at the same power:

.. list-table::
   :header-rows: 1

   * - rail
     - r21, worst point
     - r22, worst point
     - worst standard cell, r22
   * - VDD
     - 3.00% (21.0 mV), ``u_current.u_ram1``
     - 2.28% (16.0 mV), ``u_current.u_ram1``
     - 1.21% (8.45 mV)
   * - VSS
     - 2.92% (20.4 mV)
     - 1.99% (13.9 mV)
     -

Both rails are under the plan's 2.7%, and the layout signed off in run record r23 has the same figures. The worst point is still at the RAMs, now 7.5 mV below the worst standard cell. The figures rest on the SRAMs' power, which is an estimate.
