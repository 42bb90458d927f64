.PHONY: view_check

# the tile's timing views at the top against flat timing, every tile pin, setup at SS and hold at FF
view_check:
	@python3 checks/view_check.py --folder build/own/view_check
