#!/usr/bin/env python3
#===========================================================================
# reset_faults.py
# RTL copy with one fault at a reset
#===========================================================================

# reset_faults.py CASE RTL_DIR COPY_DIR copies the RTL and makes one change.
# request_cleared clears the core's register request synchronizer with the
# core reset, so a commit held across a core reset writes the table two
# cycles later than the design allows. enable_unreset takes the reply
# queue's fill count, from which its macro's chip enable is decoded, out of
# the core reset, so that enable is unknown once the resets have acted.

from rtl_fault import plant

# case: (file, text, replacement)
CASES = {
    "request_cleared": ("ame_registers.sv",
                        ".data_in  (request_level),",
                        ".data_in  (request_level && !core_reset),"),
    "enable_unreset":  ("ame_reply_gen.sv",
                        "      stored         <= 7'd0;\n",
                        ""),
}


plant("reset_faults", CASES)
