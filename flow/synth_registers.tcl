# Register mapping before synthesis

# Map each array to one flip-flop word per entry
# The memory passes of synth would widen order_nibbles in token_selector from
# 8 x 5 to 2 x 20 bits, and its flip-flops would then carry bit names that the
# RTL gives to other entries.
memory_collect
memory_map

# Move reset and clear muxes into the flip-flops
# opt_dff finds the front end's muxes only after opt_clean has joined its wires.
opt_clean
opt_dff -nodffe

# Keep every flip-flop that has no reset
# opt_merge would join flip-flops that load the same signal, such as
# s2_index[6:5] with s2_id[6:5] and written_index with encode_index. Without a
# reset the RTL comparison has no common start state to prove such a pair from,
# and every register that reads one of them stays unproved. Flip-flops with a
# reset are still merged.
setattr -set keep 1 {t:$dff}
