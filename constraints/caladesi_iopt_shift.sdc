# shift runs clk at the tester's 10 ns, and every port takes 3 ns
set constraint_mode shift
source [file join [file dirname [info script]] caladesi_iopt.sdc]
