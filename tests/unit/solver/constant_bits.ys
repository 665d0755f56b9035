# The multiplier ties sum[71:66] to ones and carry[71:67] to zeros. This proves
# that the compressor gives exactly those bits for every value of the group
# registers, so the tie changes nothing after the first clock edge.
hierarchy -top solver_multiplier
proc
memory_collect
memory_map
flatten
opt_clean
sat -seq 1 -prove sum_next[71:66] 6'b111111 -prove carry_next[71:67] 5'b00000 -verify
