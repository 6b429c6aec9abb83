# ============================================================================
# probe_first.bind  Nets of the CTRL.PROBE_FIRST change
# ============================================================================
# input  PORT  NET: the layout net that drives the module input
# output PORT  INSTANCE/PIN ...: sink pins that move onto the module output
# at     INSTANCE  GROUP: the spare group of a register or repeater
#
# Nets of release 1.3's final netlist. The clock inputs name the leaves that
# the registers keep: the APB registers' gated leaf, which drives ctrl_q,
# and the ungated leaf of the configuration crossing, which drives
# cfg_toggle_seen and cfg_compress_en.

# Clock leaves
input   apb_leaf          clknet_leaf_0__011223_
input   core_leaf         clknet_leaf_21_clk_core

# APB copy: !reset_q, reset_q | (access_end & write_ctrl_q), apb_pwdata[3]
input   apb_reset_n       _008094_
input   ctrl_update       _019008_
input   pwdata_3          net18

# Read multiplexer: D of prdata_q[3], decide, CTRL decode, !apb_pwrite
input   prdata_3_next     _018841_
input   read_decide       _018762_
input   read_ctrl         _018786_
input   read_not_write    _018773_
output  prdata_3_d        u_apb.prdata_q\[3\]$_DFFE_PP_/D

# Core copy: cfg_load or the crossing's reset, and its inverse
input   cfg_update        _042743_
input   cfg_reset_n       _042744_

# Turn clear: the tracker's !reset_q on both terms of the turn's AO33
input   tracker_reset_n   _008789_
output  turn_reset_n      eco11_command_turn_102/A1 eco11_command_turn_102/B1

# Registers beside the configuration crossing, repeaters on the way north
at      u_ctrl_3          spare_g51
at      u_probe_first     spare_g46
at      u_repeat_1        spare_g46
at      u_repeat_2        spare_g31
at      u_repeat_3        spare_g17
