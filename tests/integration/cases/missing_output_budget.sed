# expect: unconstrained endpoints in func
/set_output_delay .*east_data/d
