# TOOLS THAT THE BUILD NEEDS
# Each must be on the path before any stage runs; a missing one fails the build.
REQUIRED_TOOLS := signoff gatesyn laypnr eqcheck poppy openroad verilator klayout

.PHONY: tools-present

tools-present:
	@for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
