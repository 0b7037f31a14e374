#!/usr/bin/env python3
#===========================================================================
# mutant_faults.py
# RTL copies that each hold one one-line fault
#===========================================================================

# mutant_faults.py CASE RTL_DIR COPY_DIR copies the RTL with one fault:
#   group_inverted  the free-slot search picks the lowest group that has no
#                   free slot, so a seventeenth held slot repeats slot 0

from rtl_fault import plant

CASES = {
    "group_inverted": ("ame_slot_list.sv",
                       "      if (group_any[group]) begin",
                       "      if (!(group_any[group])) begin"),
}


plant("mutant_faults", CASES)
