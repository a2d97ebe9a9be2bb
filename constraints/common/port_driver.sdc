# Port driver

# Drive every input as the strong buffer in the neighbouring block does
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
