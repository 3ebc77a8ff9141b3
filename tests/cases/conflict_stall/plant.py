#!/usr/bin/env python3
# Scheduler that stops draining once a drain loses its slot to a write
import sys

path = sys.argv[1]
text = open(path).read()
line = "  assign drain_grant = drain_wanted & ~sched_wr_banks;\n"
if text.count(line) != 1:
    sys.exit(f"plant: the drain grant of {path} was not found")

# Hold every later drain back after the first lost slot
planted = """  logic drain_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_lost <= 1'b0;
    end else if ((drain_wanted & sched_wr_banks) != '0) begin
      drain_lost <= 1'b1;
    end
  end

  assign drain_grant = drain_wanted & ~sched_wr_banks & ~{BANKS{drain_lost}};
"""
open(path, "w").write(text.replace(line, planted))
print(f"plant: {path} stops draining after the first drain that meets a write")
