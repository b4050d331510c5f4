# 125 MHz grade: the block's layout. Timing-driven placement at 8.0 ns filled the lower
# table channels to the full density, which their mouths cannot route out, so the whole of
# each lower channel is held near the block's own share of cells (1,430 against 2,040 in
# slice 1's channel, at 0.60)
set channel_screens {1 3}

# the grade's 8.0 ns leaves a read-data wire of table slice 1, routed round the odd SRAM's
# inner end, near its worst paths, where sign-off read 1.011 ns of slew without the buffers
set slow_stage_routed_buffers 1
