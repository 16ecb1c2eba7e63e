# Register arrays become word registers before the coarse synthesis. memory_share would
# otherwise merge the per-word writes of an array into wide ports and rename its words
# (word 1 of s1_mu as s1_mu[0][15] to s1_mu[0][29]), so that no register of the netlist kept
# the RTL's name for it and the RTL comparison paired the wrong words.
memory_collect
memory_map
opt_clean
