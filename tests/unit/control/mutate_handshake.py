"""Write a copy of rtl/core_handshake.sv with the armed register's output inverted.

The copy models the mutant 'u_core_handshake.armed inverted' of the sign-off's
mutant check: every reader of armed, the register's own hold path included,
sees the inverted value, so armed toggles while the request is high. Each
edit must match exactly once, or the script stops.
"""
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
edits = [
    ("  logic armed;\n", "  logic armed_q;\n  logic armed;\n  assign armed = !armed_q;\n"),
    ("      armed        <= 1'b0;\n", "      armed_q      <= 1'b0;\n"),
    ("      if (!request_synced) begin\n        armed <= 1'b1;\n      end\n",
     "      armed_q <= armed;\n      if (!request_synced) begin\n        armed_q <= 1'b1;\n      end\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"mutate_handshake: expected one match of {old!r}, found {text.count(old)}")
    text = text.replace(old, new)
open(target, "w").write(text)
