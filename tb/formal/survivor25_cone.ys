# =============================================================================
# survivor25_cone.ys : fan-out of lane group 6 in top and slice
# =============================================================================
# Run from the repository root. Both levels are bit-blasted, so the cones
# are traced bit by bit through the packed grant bus and its registers.

# -----------------------------------------------------------------------------
# Top: the scheduler's lane valid of group 6 up to the slices' ports
# -----------------------------------------------------------------------------
read_slang rtl/bgs_pkg.sv rtl/common/bgs_sync.sv rtl/common/bgs_clock_gate.sv rtl/common/bgs_clock_mux.sv rtl/common/bgs_sram_256x32.sv rtl/common/bgs_regfile_64x64.sv rtl/ring/ring_node.sv rtl/top/bank_scheduler.sv rtl/top/fill_router.sv rtl/top/group_scoreboard.sv rtl/top/offset_queue.sv rtl/top/output_assembler.sv rtl/top/prior_sampler.sv rtl/top/raster_walker.sv rtl/top/reset_control.sv rtl/top/tap_generator.sv rtl/top/top_config.sv rtl/slice/bank_array.sv rtl/slice/mac_lane.sv rtl/slice/prior_gate.sv rtl/slice/slice_config.sv rtl/slice/slot_accumulator.sv rtl/slice/tap_crossbar.sv rtl/bgs_slice.sv rtl/bgs_top.sv sim/ICGx1_ASAP7_75t_R.v sim/fakeram7_256x32.v sim/fakeregfile_64x64.v --top bgs_top --blackboxed-module bgs_slice --blackboxed-module fakeram7_256x32 --blackboxed-module fakeregfile_64x64
hierarchy -top bgs_top
proc
memory
opt -fast
techmap
opt -fast
splitnets -ports

# The slices are black boxes, so the trace stops at their input pins
select -set mutated w:u_bank_scheduler.lane_valid?6?
select -assert-count 1 @mutated
select -set top_cone @mutated %co*:-bgs_slice[result_valid,result_data,result_config_pending,ring_out_valid,ring_out_data,scan_out]
echo on
select -list @top_cone t:$_*DFF* %i %co1:+[Q] w:* %i
select -list @top_cone t:bgs_slice %i
echo off
select -assert-count 2 @top_cone t:$_*DFF* %i
select -assert-count 4 @top_cone t:bgs_slice %i
select -assert-none @top_cone o:* %i
select -assert-none @top_cone t:fakeram7_256x32 t:fakeregfile_64x64 %u %i

# The broadcast register bit reaches the slices on a grant_lane_valid pin
# and on no other pin
select -set slice_nets t:bgs_slice %x:+[grant_lane_valid] w:* %i
select -set other_nets t:bgs_slice %x w:* %i @slice_nets %d
select -assert-min 1 @top_cone w:* %i @slice_nets %i
select -assert-none @top_cone w:* %i @other_nets %i

design -reset

# -----------------------------------------------------------------------------
# Slice: every input of lane group 6 to the slice's outputs
# -----------------------------------------------------------------------------
read_slang rtl/bgs_pkg.sv rtl/common/bgs_sync.sv rtl/common/bgs_clock_gate.sv rtl/common/bgs_clock_mux.sv rtl/common/bgs_sram_256x32.sv rtl/ring/ring_node.sv rtl/slice/bank_array.sv rtl/slice/mac_lane.sv rtl/slice/prior_gate.sv rtl/slice/slice_config.sv rtl/slice/slot_accumulator.sv rtl/slice/tap_crossbar.sv rtl/bgs_slice.sv sim/ICGx1_ASAP7_75t_R.v sim/fakeram7_256x32.v --top bgs_slice --blackboxed-module bank_array --blackboxed-module ring_node --blackboxed-module slice_config
hierarchy -top bgs_slice
proc
memory
opt -fast
formalff -declockgate
opt_clean
techmap
opt -fast
splitnets -ports

select -set lane_six w:grant_lane_valid?6? w:grant_lane_bank?1[89]? w:grant_lane_bank?20? w:grant_lane_slot?1[23]? w:grant_lane_weight?4[89]? w:grant_lane_weight?5[012345]?
select -assert-count 14 @lane_six
select -set slice_cone @lane_six %co*
echo on
select -count @slice_cone t:$_*DFF* %i
select -list @slice_cone o:* %i
echo off

# Bank macros, ring node and configuration registers see the same pins in
# both copies, and only result_data leaves the cone
select -assert-none @slice_cone t:bank_array t:ring_node %u t:slice_config %u %i
select -assert-count 32 @slice_cone o:* %i
select -assert-count 32 @slice_cone o:result_data* %i
