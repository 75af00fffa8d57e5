r34: floorplan of the portrait derivative
=========================================

The derivative ``shiojiri_me_portrait`` has the landscape's area turned upright: core 148.23 by 296.46 um (2,745 sites by 1,098 rows), die 152.55 by 300.78 um. The landscape's row of two facing bank pairs is 189 um wide and does not fit, so three arrangements of the window banks were placed and compared at 800 ps, each from the landscape's synthesized netlist and the same pin table (``flow/pins_portrait.tsv``), with the rest of the macros as the specification gives them:

- edges: the even-row pair under the north strip and the odd-row pair below it, each pair with one bank on the west edge and one on the east edge, pin edges facing the 81.7 um between them (``BANK_ARRANGEMENT = edges``);
- edges, upper pair mirrored: as before, with the upper pair mirrored about its horizontal axis (MX), which brings all four address-pin groups to within 14 um of one height (``UPPER_BANKS_MIRRORED = 1``);
- stacked: both pairs on the center line with a 20 um channel, the SAD array below them (``BANK_ARRANGEMENT = stacked``).

Each was built with ``make trial OUTLINE=portrait`` in a build folder of its own (``BUILD=build/portrait_mirrored UPPER_BANKS_MIRRORED=1``, ``BUILD=build/portrait_stacked BANK_ARRANGEMENT=stacked``), which places, builds the clock tree with its repair, routes globally and reads the slack by unit on the global routes (``trial/unit_slack.txt``) and the map of routing demand (``trial/congestion_map.txt``, from the routing guides).

First comparison
----------------

The first comparison used the first clock tree (taps at the quarter points of the height behind a buffer at the die center, r36) and no placement region. Its scripts were not committed, and its figures are those seen in the runs:

.. list-table::
   :header-rows: 1

   * - arrangement
     - placed WNS / TNS, ps
     - global-route wire, um
     - overflow
     - WNS / TNS on global routes, ps
     - clock tree: registers max, SRAM pins, ps
   * - edges
     - -131.2 / -2,446.3
     - 696,749
     - 0
     - -98.0 / -2,580.4
     - 310.0, 181.0 to 202.6
   * - edges, upper pair mirrored
     - not read
     - 717,815
     - 0
     - -92.6 / -6,342.5
     - 319.5, 176.4 to 202.6
   * - stacked
     - not read
     - 681,144
     - 0
     - -118.6 / -22,568.1
     - 312.3, 180.5 to 202.0

The edges arrangement was chosen on its total negative slack, which was under half of the mirrored one's and a ninth of the stacked one's at global route. Its worst ends were the window's clock gate enables (r36), which all three shared.

Comparison at ``f3e96d3``
-------------------------

With the clock tree, the clock gate copies and the placement region that closure gave the edges arrangement (r36), each was built again from the committed scripts. The stacked banks cover the region that holds the window's stream-side counters in the edges arrangement, so the stacked build had none (``STREAM_CONTROL_REGION=``).

.. list-table::
   :header-rows: 1

   * - arrangement
     - placed WNS / TNS, ps
     - legalized wire, um
     - global-route wire, um
     - overflow
     - WNS / TNS on global routes, ps
     - tree: mean register, registers max, SRAM pins, ps
   * - edges (chosen)
     - -74.1 / -587.6
     - 521,802
     - 696,510
     - 0
     - -3.8 / -20.7
     - 224.5, 267.6, 151.2 to 172.6
   * - edges, upper pair mirrored
     - -90.7 / -3,817.7
     - 541,586
     - 703,161
     - 0
     - -1.8 / -2.9
     - 221.3, 263.8, 151.3 to 172.8
   * - stacked, no region
     - -192.1 / -19,575.1
     - 507,713
     - 680,784
     - 0
     - -167.3 / -16,538.5
     - 226.7, 263.5, 151.7 to 172.5

The tree figures are the clock-tree stage's, at the slow corner with the stage's estimated wires. By unit, on global routes:

.. list-table::
   :header-rows: 1

   * - unit
     - edges, worst / failing ends
     - mirrored, worst / failing ends
     - stacked, worst / failing ends
   * - SAD array
     - -3.8 ps / 6
     - -1.8 ps / 2
     - -71.8 ps / 610
   * - decision unit
     - -1.6 ps / 3
     - +9.2 ps / 0
     - -76.5 ps / 64
   * - window and its gate copies
     - +22.4 ps / 0
     - +27.5 ps / 0
     - -167.3 ps / 20
   * - vector unit
     - +17.4 ps / 0
     - not among the worst
     - -88.8 ps / 1

The mirrored pair ends 2 ps better on global routes, a difference that the route stage's repair takes up, but it places with six times the total negative slack of the unmirrored pair and with 1% more wire. The choice of the unmirrored pair stands. The stacked banks fail at placement in the SAD array below them (609 ends) and in the window. No arrangement overflowed. The demand maps agree in shape: the densest tiles lie in the band below the banks (x 80 to 110 um, y 40 to 60 um, M3) and at the mouth of the lower channel (y 120 to 140 um), and in the map of the chosen arrangement the tiles over the current-block RAMs' two columns read 10 to 40%, against 80% and more in the densest tiles, so the nets over each east RAM of the columns cross without a crowded tile.

Pictures of the clock-tree stage (``make trial``, ``trial/layout.png``), north at the top: edges (``r34_edges.png``), mirrored (``r34_mirrored.png``), stacked (``r34_stacked.png``).

.. image:: r34_edges.png
.. image:: r34_mirrored.png
.. image:: r34_stacked.png

Map of routing demand of the chosen arrangement, busiest layer in each 10 um tile, one character a tile (``congestion_map.txt``). A guide holds a whole row of global-routing cells around its route, so the figures overstate the use of tracks and serve to compare tiles; the router's report gives no overflow on any layer::

    |                |
    |    ::.::..     |
    |    ...:....    |
    |   .......::    |
    |   .:::::::-    |
    |   -.:.....-    |
    |   -...    -    |
    |   -...  .:=    |
    |   =:.:-=:-=    |
    |   =-::-%:-=    |
    |   -.::+@:-=    |
    |   -+#**%+:-    |
    |   -*#**%%::    |
    |   :#%#*##:.    |
    |   .%##%%%:..   |
    |   .@%%@%@+..   |
    |   .#*%@##@-.   |
    |   :@%%@#%@-.   |
    |   :@@%@@@@-.   |
    |   :%%%%%%+.    |
    | .--%%%%%%+     |
    |.:-=%%%*%#-     |
    |.:-:@@%#%%-     |
    |.:=:#*%#++==:   |
    |  .:+*##*:+*+   |
    |   .+##@@**%=   |
    |    ##*@@*:**.  |
    |    %%*#@+=##.  |
    |:..-+-:.=*%@%:  |
    |        .=#+=.. |
    |                |

The same maps of the mirrored upper pair (left) and the stacked pairs (right)::

    |                |   |                |
    |    -::::-.     |   |    .--:-.      |
    |   .-::.::--    |   |     .:.:  .    |
    |   .:...:..:    |   |     .-..   .   |
    |   .:..::..:    |   |     .+:.   .   |
    |   .:..::...    |   |     .+..   .   |
    |   .::::-::.    |   |      +..   .   |
    |   :.:::-:::    |   |      +=:   .   |
    |   =::-*@=-=    |   |      ++:   .   |
    |   +..:=*:.=    |   |      +@-   .   |
    |   + .....-+    |   |      +@-   .   |
    |   +=#*+%+.+    |   |      +#=   .   |
    |   =*##*##:=    |   |      =-:   :   |
    |   -*##*##.:    |   |      -+.   .   |
    |   .%%##%%:.    |   |      :%:   .   |
    |   .%##@%%:.    |   |      .@=   .   |
    |   .#*%@#%%-    |   |      :@=   .   |
    |   .@%%@*#@-    |   |   ...:@=...=-  |
    |   :@@%%@@@-    |   |=+:---=%=:::%@  |
    |   :%%%%%%+.    |   |##*=-==@#=--%+  |
    | .--%%%#%#+     |   |*+***@%#@###%.  |
    |..-+%#%###+     |   |==###*%#%@%%@.  |
    |.:--@%#*#%-     |   |:=#+@%%@@##**.  |
    |.:+:**%***=--   |   |:+*-@%%#*##++   |
    |  .:+*#*+.=++   |   |:=+-#%@*=+##+   |
    |   .=*#@@*+#:   |   |=#--%%#*#@@@*.  |
    |    *#*@@#-#*.  |   |=#**#*#*#@@@%.  |
    |    %#+#@*-*#.  |   |=%%#%@#***###.  |
    |.::=+=:.=*%@#:  |   |-=+=*+=#%****:  |
    |.       .=*+=.. |   |..-:***%@#%#%:. |
    |                |   |     -=++::++.  |

The stacked pairs crowd their 20 um channel and the band below them, where most tiles read 70% and more, and the mirrored pair's map is close to the chosen one's.

Global route usage of the chosen arrangement by layer (router's report)::

    M2   1113979   93785    8.42%
    M3   1510965  238783   15.80%
    M4   1125972  236910   21.04%
    M5   1518661  165840   10.92%
    M6   1062399  150776   14.19%
    M7   1090770  120733   11.07%

These are the first comparison's; the later one reads 13.51% in all against 13.56%.
