# Capelin-RPE second ECO round: the edits
#
# Each edit mends a miss of the whole sign-off run on the first round's layout (run s2), read from
# its timing reports.

# Setup at SS in func mode: all four failing endpoints (worst -7.4 ps, scheduler.group_disp[10])
# start at scheduler.status[3]_reg, whose SDFHx1 drives 16 fF at a 211 ps slew (143 ps from clock
# to output). The scan flop in three times the drive has the same pins.
eco_swap {scheduler.status\[3\]_reg} SDFHx3_ASAP7_75t_L

# Hold at FF in func mode: job_data[2] to intake.staging[130]_reg/D, -0.9 ps
eco_delay {intake.staging\[130\]_reg} D 2

# Hold in shift mode: the scan inputs to the first flops of three chains, at most -6.6 ps at SS
eco_delay {fanout.delay_two\[301\]_reg} SI 2
eco_delay {fanout.engine_operands\[0\].original_operand\[311\]_reg} SI 2
eco_delay {fanout.engine_operands\[1\].original_operand\[279\]_reg} SI 2
