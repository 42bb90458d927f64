.PHONY: flat_power

# power of every leaf cell of both levels under the top testbench's workload test, for the flat drop solve
flat_power:
	@python3 checks/flat_power.py --folder build/own/flat_power

# the table alone, made only when it is missing
build/own/flat_power/instances.tsv:
	@python3 checks/flat_power.py --folder $(@D)
