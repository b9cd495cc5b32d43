# Arrays as flops

# Map every array to flops, a word at a time
# Left to synthesis, the constant-index ports of a small array are joined into wide ports and its
# words widened (decision_ppn0, 8 words of 40 bits, became 2 words of 160), and a register behind a
# read port is folded into the port. The flops then carry the names of the wide words, or none, and
# the netlist cannot be compared with the RTL register by register. Mapped here, before synthesis,
# every word keeps its RTL name and every register stays the RTL's own.
memory_collect
memory_map
