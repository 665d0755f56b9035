"""Write a mutated copy of rtl/solver.sv for the unit bench's job-count checks.

  abort_keeps_count  abort no longer clears the job count, which breaks the
                     idle invariant: the bench must fail on it.
  issued_job         the survivor of the sign-off's mutant check, 'state ==
                     S_IDLE' stuck at 0 in the clear of the job count.

The edit must match exactly once, or the script stops.
"""
import sys

CLEAR = "    end else if (abort || (start && state == S_IDLE)) begin\n"
MUTANTS = {
    "abort_keeps_count": "    end else if (start && state == S_IDLE) begin\n",
    "issued_job": "    end else if (abort || (start && 1'b0)) begin\n",
}

name, source, target = sys.argv[1:4]
text = open(source).read()
if text.count(CLEAR) != 1:
    sys.exit(f"mutate_solver: expected one match of {CLEAR!r}, found {text.count(CLEAR)}")
open(target, "w").write(text.replace(CLEAR, MUTANTS[name]))
