#!/usr/bin/env python3
# Scheduler that stops draining once a drain wants a bank of the first-stage row
import sys

path = sys.argv[1]
text = open(path).read()
line = "  assign drain_grant = drain_wanted & ~sched_wr_banks & ~overdue_banks;\n"
if text.count(line) != 1:
    sys.exit(f"plant: the drain grant of {path} was not found")

# Hold every later drain back after the first lost slot
planted = """  logic drain_stuck;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_stuck <= 1'b0;
    end else if ((drain_wanted & first_stage_banks) != '0) begin
      drain_stuck <= 1'b1;
    end
  end

  assign drain_grant = drain_wanted & ~sched_wr_banks & ~overdue_banks & ~{BANKS{drain_stuck}};
"""
open(path, "w").write(text.replace(line, planted))
print(f"plant: {path} stops draining after the first drain that wants a bank of the first-stage row")
