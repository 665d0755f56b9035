# The adaptation controller reads err_saturate only with done, so clearing it
# in every idle cycle instead of at start changes no output. Every other
# register of the solver is cut to a free value, which makes the induction
# stronger than needed and keeps it small.
proc
flatten
memory
opt_clean
select -set kept w:u_solver.state w:u_solver.done w:u_solver.err_saturate w:mutant %u %u %u %ci1 t:$*dff* %i
cutpoint t:$*dff* @kept %d
opt_clean
sat -tempinduct -prove ok 1 -set-init-zero -verify
