#!/usr/bin/env python3
#===========================================================================
# late_first_access.py
# Testbench copy that offers one access a cycle after a reset
#===========================================================================

# late_first_access.py CASE BENCH COPY copies the testbench and delays the
# accesses that the bench offers in the first cycle after a reset by one
# cycle. register has the requester wait for the register port to be out of
# reset before it raises reg_req. core_drive starts every core-side driver
# only once the bench has seen the core out of reset. cache_sink does so
# for ac_req_ready alone.

from file_fault import replace_once

# case: (text, replacement)
CASES = {
    "register":   ("    while (!reg_drive) @(posedge reg_clk);\n",
                   "    while (!reg_active) @(posedge reg_clk);\n"),
    "core_drive": ("    if (core_drive) begin\n      drive_rx();\n",
                   "    if (core_active) begin\n      drive_rx();\n"),
    "cache_sink": ("    cache_ready_q <= chance(cache_ready_percent) && ",
                   "    cache_ready_q <= chance(cache_ready_percent) && core_active && "),
}

replace_once("late_first_access", CASES)
