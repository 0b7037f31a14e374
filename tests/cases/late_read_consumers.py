#!/usr/bin/env python3
#===========================================================================
# late_read_consumers.py
# RTL copy with one macro read consumer made late
#===========================================================================

# late_read_consumers.py CASE RTL_DIR COPY_DIR copies the RTL and changes it
# as CASE says. A consumer case delays the flag that loads the macro word by
# one register, so the word is taken a cycle after its read. A grant case
# drops the write conflict from a bank grant, so the read is granted in a
# cycle whose write owns the banks.

import os
import re
import shutil
import sys

# case: (file, flag to delay) or (file, text to drop)
CONSUMERS = {
    "descriptor": ("ame_rx.sv", "header_valid"),
    "skid":       ("ame_scoreboard.sv", "skid_live"),
    "sb":         ("ame_scoreboard.sv", "sb_live"),
    "host":       ("ame_host_read.sv", "read_valid_last"),
    "queue":      ("ame_reply_gen.sv", "read_in_flight"),
}
GRANTS = {
    "put_grant":  ("ame_arg_store.sv", "\n                        && !(write_valid && (write_group == put_bank[2]))"),
    "host_grant": ("ame_arg_store.sv", "\n                        && !(write_valid && (write_group == host_group))"),
}


def delay_flag(text, flag):
    # Declaration of the early flag beside the flag's own
    declaration = re.compile(rf"^(\s*logic\s[^;\n]*\b{flag};\n)", re.M)
    text, count = declaration.subn(rf"\1  logic {flag}_early;\n", text)
    if count != 1:
        sys.exit(f"late_read_consumers: {count} declarations of {flag}")

    # The flag's load outside reset now comes from the early flag
    load = re.compile(rf"^(\s*){flag}(\s*)<= (?!1'b0)([^;]+);\n", re.M)
    loads = load.findall(text)
    if len(loads) != 1:
        sys.exit(f"late_read_consumers: {len(loads)} loads of {flag}")
    indent, space, expression = loads[0]
    text = load.sub(lambda match: f"{indent}{flag}{space}<= {flag}_early;\n", text)

    end = text.rstrip().rfind("endmodule")
    return (text[:end]
            + f"  always_ff @(posedge clk) begin\n    {flag}_early <= {expression};\n  end\n\n"
            + text[end:])


def main():
    case, source, target = sys.argv[1:4]
    if case not in CONSUMERS and case not in GRANTS:
        sys.exit(f"late_read_consumers: no case {case}")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)

    if case in CONSUMERS:
        name, flag = CONSUMERS[case]
        path = os.path.join(target, name)
        text = delay_flag(open(path).read(), flag)
    else:
        name, condition = GRANTS[case]
        path = os.path.join(target, name)
        text = open(path).read()
        if text.count(condition) != 1:
            sys.exit(f"late_read_consumers: the grant condition of {case} is not in {name} once")
        text = text.replace(condition, "")

    open(path, "w").write(text)
    print(f"late_read_consumers: {case} changed in {path}")


main()
