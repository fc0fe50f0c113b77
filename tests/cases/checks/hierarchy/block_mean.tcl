# Stated block mean of the hierarchy at the routed stage alone, 0.067 ns under the measured one
set mean_arrival_reference {6_1_final 1.400}
