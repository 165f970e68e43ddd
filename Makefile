# Mammoth-CTE build entry points
SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR := /tmp

-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk
include eco/eco.mk

.PHONY: all ci bench signoff

# Every level to GDS, with its hand-off views
all: handoff

# Full sign-off: both levels rebuilt to GDS, then the sign-off command on the
# slice and the top, then the project's own checks (scripts/signoff.sh)
signoff: handoff
	bash scripts/signoff.sh

# Landing checks, as CI runs them
ci:
	bash scripts/ci.sh

# Both levels' benches on RTL, through signoff
bench:
	signoff run signoff/mammoth_cte.toml --only design,bench --out build/signoff_bench_top
