# Synthesis merges the level queue's equal registers and keeps either name:
# release 1.1's name, then release 1.0's
u_flood_ctrl.u_level_queue.level_bit_equal[0] u_flood_ctrl.u_level_queue.level_bit_not_below[0]
u_flood_ctrl.u_level_queue.level_group_equal[0] u_flood_ctrl.u_level_queue.level_group_not_below[0]
# two registers of the level queue's context that synthesis leaves unnamed,
# matched by their next-state nets _01100_ and _01101_
_50063_ _51856_
_50064_ _51857_
