+skip_reset=ring
