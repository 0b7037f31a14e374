#===========================================================================
# eco1_settings.tcl
# Settings of ECO 1, the atomic fetch
#===========================================================================

#---------------------------------------------------------------------------
# Start: release 1.2 as delivered
#---------------------------------------------------------------------------

# The final DEF and gate netlist of release 1.2 (run 11). The ECO stops
# before any change if the rebuilt start differs from them.
set eco1_start_dir        build/ame
if {[info exists ::env(ECO1_START_DIR)]} {
    set eco1_start_dir $::env(ECO1_START_DIR)
}
set eco1_start_db         $eco1_start_dir/8_final.odb
set eco1_start_hashes     [list \
    $eco1_start_dir/8_final.def  4878088531c9461bf28a2b60f857abe66339e5f0ee854071190daa6e76c7ce97 \
    $eco1_start_dir/views/ame.v  c83206d40f0c0a47c752e4c2fb744fe01c24df08d84c01db3a0be83603025b88]

#---------------------------------------------------------------------------
# Edit points, by register name
#---------------------------------------------------------------------------

# The message at the DS register is bits 359:1 of u_rx.ds_entry, packed
# with the handler first, so its operation field op[3:0] is ds_entry[349:346].
set eco1_ds_op_registers  {
    {u_rx.ds_entry[346]$_DFFE_PP_}
    {u_rx.ds_entry[347]$_DFFE_PP_}
    {u_rx.ds_entry[348]$_DFFE_PP_}
    {u_rx.ds_entry[349]$_DFFE_PP_}
}
set eco1_handler_error    {u_engine.u_dispatch.error_handler$_DFF_P_}

# The entry payload is 189 bits with the operation first, so op[3:0] of
# entry i is u_engine.u_scoreboard.g_entry[i].payload[188:185].
set eco1_payload_register {u_engine.u_scoreboard.g_entry[%d].payload[%d]$_DFF_P_}
set eco1_payload_op_low   185
set eco1_entries          32
set eco1_writeback_full   {u_engine.u_completion.writeback_full$_DFF_P_}
set eco1_completion_valid {u_engine.u_scoreboard.completion_valid$_DFF_P_}

# Operation code of a fetch
set eco1_fetch_op         14

#---------------------------------------------------------------------------
# New cells, placement and repair
#---------------------------------------------------------------------------

set eco1_prefix           eco1_
set eco1_cells            {
    inverter  INVx1_ASAP7_75t_L
    or2       OR2x2_ASAP7_75t_L
    or4       OR4x2_ASAP7_75t_L
    and2      AND2x2_ASAP7_75t_L
}

# Wire that a net of the other sense must save to be worth an inverter
set eco1_inverter_cost_um 10.0

# Fill and decap are taken out only within this distance of the point where
# a new cell joins its logic, nearest first; what stays empty is filled again.
set eco1_window_um        6.0
set eco1_fill_prefix      eco1_fill_

# Repair keeps every placed cell where it is: threshold swaps, and sizes of
# the same width, on the touched paths only. Margins are release 1.2's.
set eco1_setup_margin_ps  0
set eco1_hold_margin_ps   5
set eco1_flavours         {L SL R}
