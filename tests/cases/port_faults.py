#!/usr/bin/env python3
#===========================================================================
# port_faults.py
# RTL copies that each bring back one of release 2.2's port faults
#===========================================================================

# port_faults.py CASE RTL_DIR COPY_DIR copies the RTL with one repair undone:
#   ack_cleared     the core reset clears the register acknowledge while the
#                   request stands
#   pending_early   a scoreboard entry takes a response from its allocation,
#                   before the cache has taken its read
#   commit_waits    a descriptor commit waits while a header that has waited
#                   sits in the input or skid register
#   owned_at_head   a host read is judged when it reaches the head of its
#                   request places, not when it is taken

from rtl_fault import plant

CASES = {
    "ack_cleared": ("ame_registers.sv",
                    "      acknowledge <= acknowledge && requested;\n    end else begin",
                    "      acknowledge <= 1'b0;\n    end else begin"),
    "pending_early": [
        ("ame_scoreboard.sv",
         "(entry_pending & ~accept_onehot) | taken_onehot;",
         "(entry_pending & ~accept_onehot) | allocate_onehot;"),
        ("ame_scoreboard.sv",
         "      assert ((taken_onehot & (~entry_valid | entry_pending | entry_waiting)) == '0);\n",
         ""),
    ],
    "commit_waits": ("ame_rx.sv",
                     "assign commit_grant = !(skid_waiting && !skid_secured)\n"
                     "                     && !(in_waiting && !in_fresh && !in_secured);",
                     "assign commit_grant = !skid_waiting && !(in_waiting && !in_fresh);"),
    "owned_at_head": [
        ("ame_host_read.sv",
         "assign lookup_slot  = (fresh && fresh_second) ? second.slot : head.slot;",
         "assign lookup_slot  = head.slot;"),
        ("ame_host_read.sv",
         "assign head_owned   = (fresh && !fresh_second) ? judged : head_owned_kept;",
         "assign head_owned   = lookup_owned;"),
    ],
}


plant("port_faults", CASES)
