# Register arrays are mapped to flip-flops before synthesis proper. Its memory
# passes would otherwise pack words into wide ports and move read registers
# ahead of the read multiplexer, and the flip-flops would lose the names of
# the array words.
memory_collect
memory_map
