r25: release 2.0 from a clean checkout
======================================

Release 2.0 was built from a clean clone of ``506ef1c`` with an empty build folder under ``/var/cache`` at 8 threads: ``make signoff SIGNOFF_FLAGS=--release``, then ``make views VIEW_RUN=r25``, in 50 minutes in all. The flow built the layout from synthesis to GDS, the sign-off command ran whole on both configurations of the same layout, one after the other, and the project's own checks followed on that layout::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS shiojiri_me_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiojiri_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    insertion delay: pass
    vt mix: pass
    scan shift: pass
    port buffers: FAIL ahb_hwdata[2]: first cell input7800 lies 62.59 um from the pin, over the limit of 40 um
    views: every read-back check fails on its planted fault, as it must
    views: 5 passed, 0 failed

The port-buffer line is the check's planted fault, which it must fail. The lock compared the four locked files and the pending list, which holds no row. Both ``record`` items compared the run's figures with ``runs/signoff.csv`` as runs r23 and r24 wrote it, and all 16 of each level lay within 2%.

The final DEF (SHA-256 ``840c43a79828789cdeb6c8c7e8a75f4601ccf8279e3c61c75e957f59c6afae8e``) and netlist (``9a707be0754ab7145fd6cecd6f0af382333290c1beb6473ead6deebdee4cd26d``) are byte for byte those of the development build of r23 and r24, and so are the abstract, both timing models, the netlist, the SPEF and the 1.25 GHz functional constraints of the views, apart from the lines that stamp the commit and run. The GDS has the same size as the development build's, and its 1,716 differing bytes lie in the time stamps of the library and cell headers.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.25 GHz (``shiojiri_me_1250``)
     - 1.12 GHz (``shiojiri_me``)
   * - setup slack, SS
     - +21.4 ps
     - +114.4 ps
   * - hold slack, FF
     - +16.8 ps
     - +16.8 ps
   * - power, workload at TT
     - 107.25 mW
     - 96.21 mW
   * - static drop, VDD and VSS
     - 2.28%, 1.99%
     - 2.04%, 1.79%
   * - workload, cycles a block
     - 122.93
     - 122.93

The own checks gave an insertion delay of at most 285.1 ps (SRAM clock pins 166.7 to 200.1 ps), a Vt mix of RVT 51.7%, LVT 30.4% and SLVT 17.9% of 66,859 cells, and eight chains shifted through (8,262 scan flops). Both timing models read back within 5 ps on 1,210 slacks of 625 ports, and the four-state reset check on the final netlist passed 3,152 checks. The abstract equals release 1.3's in outline, all 631 pins and the obstructions.

As in the development runs, the DRC deck ran on its own sample of windows, the SRAM figures rest on typical-only views and are estimates, the dynamic drop was not analysed, and the sign-off command's timer does not follow the reset synchronizers' clear arcs, which the layout flow times (+82.5 ps at least on the four handshake ports).
