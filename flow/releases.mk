# ==============================================================================
# releases.mk    earlier releases, rebuilt from their commits
# ==============================================================================
# Included after flow/flow.mk. Each release is cloned from this repository's
# history into build/release-N/src and built there by its own make, in an
# environment that holds none of this make's variables, so that the old
# scripts see only what they saw when they were committed.
#
#   make release-1.0          builds and signs off release 1.0 (its make signoff)
#   make release-1.1          builds and signs off release 1.1 (its make signoff)
#   make release-1.1-layout   builds the 1.1 layout to its final DEF alone
#   make release-2.0          builds and signs off release 2.0 (its make signoff),
#                             then checks the lock and compares the GDS
#   make release-2.1          the same for release 2.1 (the ECO layout)
#
# RELEASE=1 is passed on, so that make release-1.1 RELEASE=1 applies the release
# bars. The clone has no locked files beside it, so the sign-off command's lock
# check has nothing to compare inside the clone's own run. For 2.0 and 2.1 the
# lock is then checked for the clone in two steps: the sign-off command's lock
# check on this checkout must pass, and the command's lock check is run again
# in the clone against a reference folder that holds this checkout's copy of
# the limits, the copy that the first step compared. If the first step finds
# no locked files, the release's lock check fails.

RELEASE_COMMIT_1.0 := c5f663c981d57b0aa8a7204038660e0c81082e63
RELEASE_COMMIT_1.1 := 1a4836edcfc9e082d74cd031263e7194db811ca7

# The final layout of each, as its own make names it.
RELEASE_DEF_1.0    := build/flow/echo_slice.final.def
RELEASE_DEF_1.1    := build/eco1/flow/echo_slice.final.def

# The make targets that build that DEF.
RELEASE_LAYOUT_1.0 := finish
RELEASE_LAYOUT_1.1 := eco-finish

RELEASE_COMMIT_2.0 := 24432f4fc8e551e4160d9c7a5e1b9795bd87275a
RELEASE_COMMIT_2.1 := 96f01552ba58df529318e9791aea70c62fbf61fc

# The GDS of each, as its own make names it, and the SHA-256 of the GDS that
# its sign-off runs built (2.0: runs r22, r23 and r26; 2.1: runs r28 to r32).
RELEASE_GDS_2.0    := build/flow/echo_slice.gds
RELEASE_GDS_2.1    := build/eco2/flow/echo_slice.gds
RELEASE_GDS_SHA_2.0 := a56d38b5b97ce82e87703dda5f20e5505de853a11d1c2604449c5e3401cf9599
RELEASE_GDS_SHA_2.1 := 5e348cff5248033a7a70b945323ccf0c60190f54723618a2700423b141b77615

# The locked limits file, as this checkout holds its copy.
LOCKED_LIMITS := signoff/echo_slice.limits.toml

release_dir   = build/release-$(1)/src
release_env   = env -i HOME="$$HOME" PATH="$$PATH" LANG=C.UTF-8 TMPDIR=/tmp \
                  FLOW_HOME="$(FLOW_HOME)" PDK_ROOT="$(PDK_ROOT)" PYTHON_EXE="$(PYTHON_EXE)"
release_make  = $(call release_env) $(MAKE) --no-print-directory -C $(call release_dir,$(1)) \
                  THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) $(if $(filter 1,$(RELEASE)),RELEASE=1)

# The clone is made again only when its commit is not the one checked out.
define release_clone
	@git rev-parse --is-inside-work-tree > /dev/null || { echo "release $(1) needs a git checkout"; exit 1; }
	@if [ "$$(git -C $(call release_dir,$(1)) rev-parse HEAD 2>/dev/null)" != "$(RELEASE_COMMIT_$(1))" ]; then \
	  rm -rf build/release-$(1) && mkdir -p build/release-$(1) && \
	  git clone -q --no-checkout "$$(git rev-parse --show-toplevel)" $(call release_dir,$(1)) && \
	  git -C $(call release_dir,$(1)) checkout -q $(RELEASE_COMMIT_$(1)) && \
	  echo "release $(1): cloned $(RELEASE_COMMIT_$(1)) into $(call release_dir,$(1))"; \
	fi
endef

.PHONY: release-1.0 release-1.1 release-1.0-layout release-1.1-layout
release-1.0 release-1.1: release-%:
	$(call release_clone,$*)
	$(call release_make,$*) signoff

release-1.0-layout release-1.1-layout: release-%-layout:
	$(call release_clone,$*)
	$(call release_make,$*) $(RELEASE_LAYOUT_$*)
	@test -f $(call release_dir,$*)/$(RELEASE_DEF_$*) || { echo "release $*: no $(RELEASE_DEF_$*)"; exit 1; }

# Release 2.0 and 2.1: the release's own make signoff, then the lock and the
# GDS. Every step runs, and any failure fails the target.
.PHONY: release-2.0 release-2.1 release-2.0-lock release-2.1-lock release-2.0-gds release-2.1-gds
release-2.0 release-2.1: release-%:
	$(call release_clone,$*)
	@status=0; \
	$(call release_make,$*) signoff || status=1; \
	$(MAKE) --no-print-directory release-$*-lock || status=1; \
	$(MAKE) --no-print-directory release-$*-gds || status=1; \
	echo "release $*: $$( [ $$status = 0 ] && echo every step passed || echo a step failed)"; \
	exit $$status

release-2.0-lock release-2.1-lock: release-%-lock:
	@out=$$(signoff lock 2>&1); echo "$$out"; \
	echo "$$out" | grep -qx 'LOCK PASS' || { echo "release $*: the lock check of this checkout did not pass"; exit 1; }
	@rm -rf build/release-$*/lock-reference && mkdir -p build/release-$*/lock-reference/lock/$(dir $(LOCKED_LIMITS))
	@cp $(LOCKED_LIMITS) build/release-$*/lock-reference/lock/$(LOCKED_LIMITS)
	@cd $(call release_dir,$*) && out=$$(signoff lock --shared ../lock-reference 2>&1); echo "release $*: $$out"; \
	echo "$$out" | grep -qx 'LOCK PASS'

release-2.0-gds release-2.1-gds: release-%-gds:
	@test -f $(call release_dir,$*)/$(RELEASE_GDS_$*) || { echo "release $*: no $(RELEASE_GDS_$*)"; exit 1; }
	@sha=$$(sha256sum $(call release_dir,$*)/$(RELEASE_GDS_$*) | cut -d' ' -f1); \
	if [ "$$sha" = "$(RELEASE_GDS_SHA_$*)" ]; then echo "release $*: GDS equal to the released one ($$sha)"; \
	else echo "release $*: GDS $$sha differs from the released $(RELEASE_GDS_SHA_$*)"; exit 1; fi
