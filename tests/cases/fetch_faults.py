#!/usr/bin/env python3
#===========================================================================
# fetch_faults.py
# Copy of the RTL with one fault in the fetch
#===========================================================================

# fetch_faults.py CASE RTL_DIR COPY_DIR copies the RTL with operation 14 as
# a fetch and makes one change. written_back loads the write-back buffer
# for a fetch as for any other atomic. counted_as_handler_error counts
# every fetch in ERR_HANDLER while it still runs as a fetch. unheld lets a
# fetch at the scoreboard pass the entries that hold its word, so it can
# read the word before an earlier fetch's response.

from rtl_fault import plant

# case: (file, text, replacement)
CASES = {
    "written_back":             ("ame_completion.sv",
                                 "assign writeback_load = completion_valid && !compare_fail "
                                 "&& (completion_payload.op != OP_FETCH);",
                                 "assign writeback_load = completion_valid && !compare_fail;"),
    "counted_as_handler_error": ("ame_dispatch.sv",
                                 "error_handler   <= handshake && handler_invalid;",
                                 "error_handler   <= handshake && (handler_invalid "
                                 "|| (kind_atomic && ds_message.op == OP_FETCH));"),
    "unheld":                   ("ame_scoreboard.sv",
                                 "assign hold = ((is_rmw || is_put) && (entry_match || ",
                                 "assign hold = ((is_rmw || is_put) && ((entry_match "
                                 "&& !(is_rmw && sb_item.op == OP_FETCH)) || "),
}


plant("fetch_faults", CASES)
