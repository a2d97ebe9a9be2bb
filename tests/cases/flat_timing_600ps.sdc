# Functional constraints with the clock cut to 600 ps

# Define the clock again over the functional one, so that every delay and
# budget of that file stays as it is
source constraints/func/akita_iq.sdc
create_clock -name clk -period 600 [get_ports clk]
