# Test input of make sim-assert-bad: one RTL assertion of the reference ring
# is made to claim that the search stream never pops, which every frame breaks.
s/assert (!(advance \&\& search_pop \&\& !search_restart \&\& search_decode));/assert (!(advance \&\& search_pop));/
