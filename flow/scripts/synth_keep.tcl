# Kit clock gates behind rce_clock_gate
# The platform lists ICG* as dont-use, so the gates that the RTL instantiates are marked keep to survive
# every clean-up pass.
setattr -set keep 1 t:ICGx*_ASAP7_75t_*
select -count t:ICGx*_ASAP7_75t_*
