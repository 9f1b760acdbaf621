source flow/common/kit.tcl

if {[file extension $::env(INPUT)] eq ".odb"} {
  read_db $::env(INPUT)
} else {
  read_verilog $::env(INPUT)
  link_design $::env(DESIGN)
}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the resizer keeps to the cells that synthesis was given
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# kit cells of the RTL keep their function and size
set kit_cells [get_cells -quiet {*.u_turn *.u_segdrv *.u_pgen_* *.u_hold *.u_reg_?.u_latch *.u_icg *.u_rep}]
set_dont_touch $kit_cells

# The resizer stops (RSZ-3006) where it buffers a net with a held load, and every frame data bit
# fans out to a latch of each configuration word. The configuration latches are therefore left free
# for buffering, and every other master of the latch is barred, so none can be resized.
set_dont_use {DHLx2_* DHLx3_* DHLx1_ASAP7_75t_L DHLx1_ASAP7_75t_SL}
