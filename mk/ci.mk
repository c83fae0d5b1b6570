.PHONY: ci

# What CI runs on every landing, in parts side by side. THREADS is the flow's
# share of the machine's 15 cores, CI_SIGNOFF_JOBS that of each sign-off run.
# Global placement takes the largest part of CI's time, mostly on one core.
# It gave the same database in about the same time at 4, 8 and 14 threads,
# so more threads do not shorten CI.
CI_SIGNOFF_JOBS ?= 6
CI_CHECK_THREADS ?= 2

ci:
	scripts/ci_parallel.sh $(THREADS) $(CI_SIGNOFF_JOBS) $(CI_CHECK_THREADS)
