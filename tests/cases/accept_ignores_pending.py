#!/usr/bin/env python3
#===========================================================================
# accept_ignores_pending.py
# RTL copy whose scoreboard accepts without a pending bit
#===========================================================================

# accept_ignores_pending.py CASE RTL_DIR COPY_DIR copies the RTL with one
# scoreboard entry taking a response for its tag whether it is pending or
# not, so a stray response to that entry is accepted and releases it.

from rtl_fault import plant

ACCEPT = "accept_onehot[i] = response_valid && (response_tag == TAG_BITS'(i)) && entry_pending[i];"

# case: (file, text, replacement)
CASES = {
    "entry3": ("ame_scoreboard.sv", ACCEPT,
               ACCEPT.replace("&& entry_pending[i];", "&& (entry_pending[i] || i == 3);")),
}


plant("accept_ignores_pending", CASES)
