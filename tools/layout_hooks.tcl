# ROUTED CLOCK TREE
# The router's own tree repair evens out a routed tree clock by clock,
# reroutes what it changes and extracts with the given rules after each
# round. Rounds that make a clock worse are taken back. Its rounds are not
# judged by a slew aim: on T50 two clock pins over the tree's 0.15 ns aim
# undid the only round, which had brought the skew from 0.339 to 0.228 ns.
proc balance_routed_clock_tree {max_skew rules} {
    repair_clock_tree -max_skew $max_skew -no_timing -rounds 6 -more_rounds \
        -extract_args "-ext_model_file $rules"
}

# GATE INPUTS
# Each input of a gate is timed alone, as sign-off times it. The router's
# default takes inputs that carry one signal as switching together.
proc time_gate_inputs_separately {} {
    set_joint_inputs 0
}

# SETUP REPAIR PAST THE WORST END
# The router's setup repair stops at an end that it can't close. This lets
# it go on and close the ends within its reach, holding the worst one.
proc repair_past_worst_end {} {
    set_opt_config -close_reachable 1
}

# CLOCK NETS ROUTED FIRST
# The router's net routing rule: each given net is held to a greatest
# length, routes first and gives way last.
proc route_first {nets max_length_um} {
    set_net_routing -max_length $max_length_um $nets
}
