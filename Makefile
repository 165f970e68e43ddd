# Mammoth-CTE build entry points
SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR := /tmp

-include flow/flow.mk
-include model/model.mk

.PHONY: all ci bench signoff

# Landing checks, as CI runs them
ci:
	bash scripts/ci.sh

# Both levels' benches on RTL, through signoff
bench:
	signoff run signoff/mammoth_cte.toml --only design,bench --out build/signoff_bench_top
