# what CI runs on every landing: the README's test command
.PHONY: ci
ci: bench ci-place check-floorplan
