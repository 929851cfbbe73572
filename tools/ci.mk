# The four tools of the team's flow must be on PATH; none can be installed by the project.
.PHONY: tools-present

tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool" >&2; exit 1; }; \
	done
	@gatesyn --version | head -n 1
	@laypnr --version | head -n 1
