#!/usr/bin/env python3
# Scheduler without the hold for a drain that lost its slot
import sys

path = sys.argv[1]
text = open(path).read()
term = "(drain_lost && drain_enable && (drain_bank == BANK_BITS'(b)))"
if text.count(term) != 1:
    sys.exit(f"plant: the lost-drain hold of {path} was not found")

# Tie the lost-drain term to 0, so the write keeps its slot after a lost drain
open(path, "w").write(text.replace(term, "(1'b0 && (drain_bank == BANK_BITS'(b)))"))
print(f"plant: {path} no longer holds a write for a drain that lost its slot")
