#!/usr/bin/env python3
#===========================================================================
# unheld_notification.py
# Testbench copy whose core resets may find no held notification
#===========================================================================

# unheld_notification.py CASE BENCH COPY copies the testbench with one change
# to the notification offered ahead of a core reset. none_offered queues no
# message, so no notification comes when none was waiting. not_held arms the
# check at the reset's edge without offering a notification at all.

from file_fault import replace_once

# case: (text, replacement)
CASES = {
    "none_offered": ("      words = stimulus.random_words(4);\n"
                     "      void'(queue_message(host[7:0], 0, 0, 1, words, 0, 0));\n",
                     "      words = stimulus.random_words(4);\n"),
    "not_held":     ("    host_ntf_hold = 1;\n    ntf_queued_cycle = host_ntf_valid ? -1 : cycle;\n",
                     "    host_ntf_hold = 1;\n    ntf_held_cycle = -1;\n    ntf_reset_armed = 1;\n    return;\n"
                     "    ntf_queued_cycle = host_ntf_valid ? -1 : cycle;\n"),
}

replace_once("unheld_notification", CASES)
