#!/usr/bin/env python3
#===========================================================================
# stream_faults.py
# Copy of the RTL with a register access stalling the receive stream
#===========================================================================

# stream_faults.py CASE RTL_DIR COPY_DIR copies the RTL and plants one fault.
# read_stalls raises the commit's request for every register read as well,
# and the receive stage drops its ready for every cycle of a request, so a
# read under a full stream takes receive cycles. commit_holds keeps headers
# from launching in the cycle after a commit's table write as well as in it,
# so a commit takes two receive cycles.

from rtl_fault import plant

RX_READY = "&& !(commit_request && !commit_grant)));"

# case: (file, text, replacement), or a list of them
CASES = {
    "read_stalls":  [("ame_registers.sv",
                      "assign commit_access = access_write && (access_address == ADDRESS_DESC_COMMIT);",
                      "assign commit_access = !access_write || (access_address == ADDRESS_DESC_COMMIT);"),
                     ("ame_rx.sv", RX_READY, "&& !commit_request));")],
    "commit_holds": [("ame_rx.sv",
                      "  assign commit_grant = !(skid_waiting && !skid_secured)",
                      "  logic table_busy_late;\n"
                      "  always_ff @(posedge clk) table_busy_late <= table_busy;\n"
                      "  assign commit_grant = !(skid_waiting && !skid_secured)"),
                     ("ame_rx.sv",
                      "&& !table_busy && place_free;",
                      "&& !table_busy && !table_busy_late && place_free;")],
}


plant("stream_faults", CASES)
