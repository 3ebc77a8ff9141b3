#!/usr/bin/env python3
# Bank entry and select faults, each switched on for one entry by a plusarg
import sys

entries_path, select_path = sys.argv[1], sys.argv[2]


def replace_once(text, old, new, path):
    if text.count(old) != 1:
        sys.exit(f"plant: '{old.strip()}' was not found once in {path}")
    return text.replace(old, new)


# Read the entry numbers, -1 where a fault is off. Like the mutants check, plant only in bank 0.
def plusarg_block(names):
    lines = [f"  int {name} = -1;\n" for name in names]
    lines.append("  string plant_path;\n")
    lines.append("\n  initial begin\n")
    lines.append("    plant_path = $sformatf(\"%m\");\n")
    for name in names:
        lines.append(f"    if (!$value$plusargs(\"{name}=%d\", {name})) begin\n")
        lines.append(f"      {name} = -1;\n")
        lines.append("    end\n")
    lines.append("    if (plant_path.len() < 21 || plant_path.substr(0, 19) != \"tsb_tb.dut.u_bank0.u\") begin\n")
    for name in names:
        lines.append(f"      {name} = -1;\n")
    lines.append("    end\n")
    lines.append("  end\n\n")
    return "".join(lines)


text = open(entries_path).read()
text = replace_once(text, "  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry\n",
                    plusarg_block(["plant_xlate_code", "plant_fault_code", "plant_commit_valid", "plant_drain_index"])
                    + "  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry\n", entries_path)

# A translation without a fault leaves the unused state code 3'b011, and one with a fault leaves the entry waiting
text = replace_once(text, "          state <= xlate_fault ? FAULTED : TRANSLATED;\n",
                    "          state <= xlate_fault ? ((plant_fault_code == e) ? WAITING : FAULTED)"
                    " : ((plant_xlate_code == e) ? entry_state_t'(3'b011) : TRANSLATED);\n",
                    entries_path)

# The commit broadcast's valid is inverted
text = replace_once(text, "    assign commit = commit_valid & valid & (state == TRANSLATED) & (tile == commit_tile);\n",
                    "    assign commit = ((plant_commit_valid == e) ? ~commit_valid : commit_valid) & valid & (state == TRANSLATED) & (tile == commit_tile);\n",
                    entries_path)

# Bit 2 of the drain index is stuck at 0 in the compare
text = replace_once(text, "    assign drain = drain_valid & (drain_index == ENTRY_BITS'(e));\n",
                    "    assign drain = drain_valid & (((plant_drain_index == e) ? (drain_index & ~ENTRY_BITS'(4)) : drain_index) == ENTRY_BITS'(e));\n",
                    entries_path)
# Drop the buffer order assertions, since the mutants check reads the RTL without them and only the bench judges
start = text.find("  // Check the order of the buffer")
end = text.find("endmodule")
if start < 0 or end < start:
    sys.exit(f"plant: the assertions of {entries_path} were not found")
text = text[:start] + text[end:]
open(entries_path, "w").write(text)

# Below the tail, the entry is never chosen, or is chosen beside a younger candidate in its own group, in a
# higher group of its block or in a higher block
text = open(select_path).read()
start = text.find("  function automatic logic [ENTRIES-1:0] highest(")
end = text.find("  endfunction\n", start)
if start < 0 or end < start:
    sys.exit(f"plant: the select function of {select_path} was not found")
planted_select = text[start:end + len("  endfunction\n")]
planted_select = replace_once(planted_select, "highest(input logic [ENTRIES-1:0] bits)",
                              "highest_planted(input logic [ENTRIES-1:0] bits, input int group_entry,"
                              " input int groups_entry, input int blocks_entry)", select_path)
for entry, term in [("group_entry", "~|(bits[4*(e/4) +: 4] >> (e % 4 + 1))"),
                    ("groups_entry", "~|(group_any[4*(e/16) +: 4] >> (e / 4 % 4 + 1))"),
                    ("blocks_entry", "~|(block_any >> (e / 16 + 1))")]:
    planted_select = replace_once(planted_select, f"& {term}", f"& ((e == {entry}) | {term})", select_path)
planted_select += """
  assign first_below = highest_planted(below, plant_select_group, plant_select_groups, plant_select_blocks)
                     & ~((plant_select_below >= 0) ? (ENTRIES'(1) << plant_select_below) : '0);
"""
text = replace_once(text, "  assign first_below = highest(below);\n",
                    plusarg_block(["plant_select_below", "plant_select_group", "plant_select_groups", "plant_select_blocks"])
                    + planted_select, select_path)
open(select_path, "w").write(text)
print(f"plant: {entries_path} and {select_path} carry the entry faults, each off until its plusarg names an entry")
