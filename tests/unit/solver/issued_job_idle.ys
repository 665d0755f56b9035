# Start in idle finds the solver's job count clear
proc
flatten
memory
opt_clean

# registers kept
select -set checker w:mutant_* w:reset_seen %u
select -set issuer w:u_solver.state w:u_solver.stopping w:u_solver.issuer_start w:u_solver.issuing w:u_solver.current_valid w:u_solver.slot w:u_solver.current_kind w:u_solver.current_last %u %u %u %u %u %u %u
select -set count w:u_solver.outstanding w:u_solver.issued_job w:u_solver.bus_valid w:u_solver.bus_last* w:u_solver.u_lane_i.valid_stage w:u_solver.result_valid %u %u %u %u %u
select -set reads w:u_solver.direct_valid w:u_solver.direct_pending w:u_solver.direct_column w:u_solver.requested w:u_solver.requested_index w:u_solver.requested_last w:u_solver.captured w:u_solver.captured_index w:u_solver.captured_last %u %u %u %u %u %u %u %u
select -set common w:u_solver.length_valid w:u_solver.length_index w:u_solver.larger_valid w:u_solver.larger_index w:u_solver.candidate_valid w:u_solver.candidate_index %u %u %u %u %u
select -set tags w:u_solver.requested_tag w:u_solver.captured_tag w:u_solver.direct_tag w:u_solver.u_lane_i.tag_stage[3] w:u_solver.u_lane_i.tag_stage[4] w:u_solver.u_lane_i.out_tag w:u_solver.result_memory %u %u %u %u %u %u
select -set kept @checker @issuer @count @reads @common @tags %u %u %u %u %u %ci1 t:$*dff* %i

# Every other register, the data, the divider and the group counters among
# them, is cut to a free value in every cycle, which only adds behaviours.
cutpoint t:$*dff* @kept %d
opt_clean
sat -tempinduct -prove ok 1 -set-init-zero -maxsteps 8 -verify
