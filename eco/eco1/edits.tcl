# ============================================================================
# edits.tcl: gate-level edits of ECO 1
# ============================================================================

# ---- Cache attribute of the leaf reads ---------------------------------------

# axi_arcache goes from 4'b0010 to 4'b1111. The port buffers of bits 0, 2
# and 3 move to the constant-1 net of bit 1, so no cell is added or moved.
set one [pin_net [port_driver {axi_arcache[1]}] A]
set tie [[driver_of $one] getInst]
if {![string match TIEHI* [[$tie getMaster] getName]]} {
  error "eco: axi_arcache\[1\] is not driven from a tie-high cell"
}
foreach bit {0 2 3} {
  move_pin [[port_driver "axi_arcache\[$bit\]"] findITerm A] $one
}

# ---- Invalidate target in the record -----------------------------------------

# The record's pa bits 8:0 take the invalidate's all and ctx, which stay in
# the descriptor port register until the record has left. Each bit of lane
# 0's read stage becomes old | (read_record_q & port_body[i]); the old value
# is 0 while the record is read, so an AO21 after its driver suffices. The
# flops have QN only, so the record flag and each body bit get an inverter.
set record_flop [register u_tracker.u_release.read_record_q]
set record      [new_net eco1_record]
set inverter    [new_cell eco1_record_inv INVx2_ASAP7_75t_R [list $record_flop]]
connect $inverter A [pin_net $record_flop QN]
connect $inverter Y $record

for {set bit 0} {$bit <= 8} {incr bit} {
  set skid [register "u_tracker.u_release.g_lane\[0\].skid_lane_q\[$bit\]"]
  set out  [register "u_tracker.u_release.g_lane\[0\].out_lane_q\[$bit\]"]
  set body [register "u_ingress.port_body\[$bit\]"]

  # The read stage's bit feeds the skid register and the output register's
  # select, and nothing else
  set lane   [pin_net $skid D]
  set loads  [lmap iterm [loads_of $lane] { [$iterm getInst] getName }]
  set select [[driver_of [pin_net $out D]] getInst]
  if {[lsort $loads] ne [lsort [list [$skid getName] [$select getName]]]} {
    error "eco: lane 0 pa\[$bit\] has loads $loads"
  }

  set target [new_net eco1_target_$bit]
  set buffer [new_cell eco1_target_inv_$bit INVx2_ASAP7_75t_R [list $body]]
  connect $buffer A [pin_net $body QN]
  connect $buffer Y $target

  set driver [driver_of $lane]
  set before [new_net eco1_lane_pa_$bit]
  set merge  [new_cell eco1_record_ao_$bit AO21x1_ASAP7_75t_R [list [$driver getInst] $skid $select]]
  move_pin $driver $before
  connect $merge A1 $record
  connect $merge A2 $target
  connect $merge B  $before
  connect $merge Y  $lane
}
