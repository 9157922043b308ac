First synthesis and the tap count
=================================

The first synthesis of the full RTL was made at three taps per group, as planned. It gave 75,839 cells with 11,953 registers, against a plan of about 49,800 cells at T = 3. The same RTL at two taps per group gave 66,004 cells. Neither comes near the planned size, so T was set to 2, the nearer of the two, and the planned size was corrected in the specification.

Two changes then removed cells that served no function. The LMS loop lag of 16 words was met by holding every lane's filter output for six cycles, which took 2,112 registers. The specification was changed to the natural lag of the pipeline, 10 words, and the history read moved later instead. Register bits that nothing reads were also removed (64 residual bits, 128 rotator product bits, 32 LMS product bits). With both changes the netlist has 61,591 cells.

Cells by unit (synthesis at the slow corner, all three thresholds):

=================  =========  ==========  ==========  ==========
Unit               Instances  T = 3       T = 2       T = 2, lag 10
=================  =========  ==========  ==========  ==========
rotator            16         16,242      16,120      16,423
lms_update         2          16,565      12,116      11,805
replica_filter     16         15,554      12,065      7,703
phase_loop         2          6,368       6,378       6,267
config_transfer    1          5,134       3,792       3,792
phase_nco          2          3,351       3,586       3,596
control_registers  1          3,539       2,540       2,529
canceller          8          2,597       2,588       2,511
tap_products       2          2,163       1,440       1,440
top                1          1,691       1,602       1,621
alignment          2          1,216       1,093       1,206
echo_power         2          1,151       1,154       1,154
history_memory     1          1,056       1,065       1,079
other                         607         465         465
total                         77,234      66,004      61,591
=================  =========  ==========  ==========  ==========

The T = 3 column is the last synthesis at three taps (the first gave 75,839 on an earlier RTL). The plan's per-unit estimates were low for the LMS, the filters and the register file, mainly because a third of the cells are flip-flops: the estimator pipelines, the tap registers and the transfer and hold registers of the configuration are each several hundred bits wide.
