# settings of the portrait derivative, shiojiri_me_portrait, where they differ from the landscape's

# floorplan: the landscape's area turned upright, 2,745 sites by 1,098 rows
CORE_ASPECT := 0.5
CORE_WIDTH := 148.23
CORE_HEIGHT := 296.46
MACRO_PLACEMENT := flow/macros_portrait.tcl

# window banks at the west and east edges, pin edges inward: the even rows under the north strip and the odd rows
# below them, or both pairs on the center line (stacked); the upper pair can be mirrored about its horizontal axis
BANK_ARRANGEMENT := edges
UPPER_BANKS_MIRRORED := 0
BANK_ROW_GAP := 6
BANK_CHANNEL := 20

# current-block RAMs as two columns of two on the west side of the band below the banks
CURRENT_COLUMN_X := 16
CURRENT_COLUMN_SPACING := 4
CURRENT_COLUMN_GAP := 1

# placement: the window's stream-side counters and their clock gates beside the ref_ pins, because the gates'
# enables come from ref_tvalid and the counters' spread set the gates' clocks 150 ps ahead of their registers
STREAM_CONTROL_REGION := 40 230 112 288
STREAM_CONTROL_CELLS := u_window.u_pair_gate.* u_window.u_group_gate.* u_window.u_row_gate.* u_window.active* \
  u_window.beats_left* u_window.first_row_quarter* u_window.group_beats* u_window.group_open* u_window.groups_left* \
  u_window.next_group_beats* u_window.pairs_left* u_window.row\[* u_window.row_pair* u_window.slot*

# pins from the derivative's own table, written by scripts/pin_plan.py from its pin plan
PIN_PLAN := flow/pin_plan_portrait.txt
PIN_TABLE := flow/pins_portrait.tsv

# clock tree: trunk up the center line, H-tree arms across the quarter points of the height
CLOCK_TREE := flow/clock_portrait.tcl
# a copy of a clock gate in each tap's part that holds some of its registers
CLOCK_GATE_SPLIT := 1

# picture of the routed design, at the landscape's scale
PICTURE_FILE := doc/layout_portrait.png
PICTURE_WIDTH := 325
