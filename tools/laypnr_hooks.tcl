# laypnr's own settings, sourced by every layout stage once the design is loaded

# Keep the AND and OR gates of synchronous resets, which eqcheck's reset proofs look for.
set_opt_config -keep_reset_gates 1
