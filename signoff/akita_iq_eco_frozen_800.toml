# Frozen-check exceptions of the tile-enables ECO at 800 MHz
# Written by flow/eco/frozen_exceptions.py from the netlist patch's report
# (make eco-frozen GRADE=800); the ECO stage fails when they differ.
# The removed cells are gates that the patch left without loads, swept as
# dead logic. The added clock sinks are the new registers of config_regs,
# clocked from the leaf net of the nearest register on the clock root.
[frozen]
except = [
  "_063566_",
  "_063572_",
  "_063683_",
  "_063685_",
  "u_config_regs.enables_pending$_SDFFE_PP0P_",
  "u_config_regs.enables_pending_value[0]$_DFFE_PP_",
  "u_config_regs.enables_pending_value[1]$_DFFE_PP_",
  "u_config_regs.enables_pending_value[2]$_DFFE_PP_",
  "u_config_regs.enables_pending_value[3]$_DFFE_PP_",
  "u_config_regs.enables_pending_value[4]$_DFFE_PP_",
  "u_config_regs.enables_pending_value[5]$_DFFE_PP_",
  "u_config_regs.enables_pending_value[6]$_DFFE_PP_",
  "u_config_regs.enables_pending_value[7]$_DFFE_PP_",
  "u_config_regs.tile_enable[0]$_SDFFE_PP1P_",
  "u_config_regs.tile_enable[1]$_SDFFE_PP1P_",
  "u_config_regs.tile_enable[2]$_SDFFE_PP1P_",
  "u_config_regs.tile_enable[3]$_SDFFE_PP1P_",
  "u_config_regs.tile_enable[4]$_SDFFE_PP1P_",
  "u_config_regs.tile_enable[5]$_SDFFE_PP1P_",
  "u_config_regs.tile_enable[6]$_SDFFE_PP1P_",
  "u_config_regs.tile_enable[7]$_SDFFE_PP1P_",
]
