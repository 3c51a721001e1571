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
#   make release-3.0-layout   builds the 3.0 layout to its ECO stage alone, and
#                             release-4.0-layout the same for 4.0
#   make release-2.0          builds and signs off release 2.0 (its make signoff),
#                             then checks the lock and compares the GDS
#   make release-2.1          the same for release 2.1 (the ECO layout)
#   make release-3.0          builds and signs off release 3.0 (its make
#                             signoff-base), then checks the lock and compares
#                             the GDS
#   make release-4.0          the same for release 4.0 (its make
#                             signoff-compact)
#
# RELEASE=1 is passed on, so that make release-1.1 RELEASE=1 applies the release
# bars. The clone has no locked files beside it, so the sign-off command's lock
# check has nothing to compare inside the clone's own run. From 2.0 on the
# lock is then checked for the clone in two steps: the sign-off command's lock
# check on this checkout must pass, and the command's lock check is run again
# in the clone against a reference folder that holds this checkout's copy of
# the limits, the copy that the first step compared. If the first step finds
# no locked files, the release's lock check fails.

RELEASE_COMMIT_1.0 := c5f663c981d57b0aa8a7204038660e0c81082e63
RELEASE_COMMIT_1.1 := 1a4836edcfc9e082d74cd031263e7194db811ca7

# The final layout of each, as its own make names it, and for 3.0 and 4.0 the
# database of the ECO stage on extracted wires, on which the RTL ECO of 3.1
# works.
RELEASE_DEF_1.0    := build/flow/echo_slice.final.def
RELEASE_DEF_1.1    := build/eco1/flow/echo_slice.final.def
RELEASE_DEF_3.0    := build/flow/11_eco.odb
RELEASE_DEF_4.0    := build/compact/flow/11_eco.odb

# The make targets that build it.
RELEASE_LAYOUT_1.0 := finish
RELEASE_LAYOUT_1.1 := eco-finish
RELEASE_LAYOUT_3.0 := eco
RELEASE_LAYOUT_4.0 := LAYOUT=compact eco

RELEASE_COMMIT_2.0 := 24432f4fc8e551e4160d9c7a5e1b9795bd87275a
RELEASE_COMMIT_2.1 := 96f01552ba58df529318e9791aea70c62fbf61fc

# The GDS of each, as its own make names it, and the SHA-256 of the GDS that
# its sign-off runs built (2.0: runs r22, r23 and r26; 2.1: runs r28 to r32).
RELEASE_GDS_2.0    := build/flow/echo_slice.gds
RELEASE_GDS_2.1    := build/eco2/flow/echo_slice.gds
RELEASE_GDS_SHA_2.0 := a56d38b5b97ce82e87703dda5f20e5505de853a11d1c2604449c5e3401cf9599
RELEASE_GDS_SHA_2.1 := 5e348cff5248033a7a70b945323ccf0c60190f54723618a2700423b141b77615

# Releases 3.0 and 4.0 are the two layouts of one commit, the last before the
# RTL of 3.1. Their GDS are those of runs r44 (3.0) and r52 (4.0).
RELEASE_COMMIT_3.0 := e2af36db1ec9e17da1cfd0d594ca5a1b9e06e11b
RELEASE_COMMIT_4.0 := e2af36db1ec9e17da1cfd0d594ca5a1b9e06e11b
RELEASE_GDS_3.0    := build/flow/echo_slice.gds
RELEASE_GDS_4.0    := build/compact/flow/echo_slice.gds
RELEASE_GDS_SHA_3.0 := c30cf11054aadfe5616ed0a19c1f9b08c57d054abf817b8bdf5641c1f34c72ae
RELEASE_GDS_SHA_4.0 := 47415702ab240dceaa6fdd403bc54b91fb701a74e38307123f6cc4cf4b63a157

# The make target that signs each off in its own tree.
RELEASE_SIGNOFF_2.0 := signoff
RELEASE_SIGNOFF_2.1 := signoff
RELEASE_SIGNOFF_3.0 := signoff-base
RELEASE_SIGNOFF_4.0 := signoff-compact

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

.PHONY: release-1.0 release-1.1 release-1.0-layout release-1.1-layout release-3.0-layout release-4.0-layout
release-1.0 release-1.1: release-%:
	$(call release_clone,$*)
	$(call release_make,$*) signoff

release-1.0-layout release-1.1-layout release-3.0-layout release-4.0-layout: release-%-layout:
	$(call release_clone,$*)
	$(call release_make,$*) $(RELEASE_LAYOUT_$*)
	@test -f $(call release_dir,$*)/$(RELEASE_DEF_$*) || { echo "release $*: no $(RELEASE_DEF_$*)"; exit 1; }

# Releases 2.0 to 4.0: the release's own sign-off, then the lock and the
# GDS. Every step runs, and any failure fails the target.
LOCKED_RELEASES := 2.0 2.1 3.0 4.0

.PHONY: $(foreach r,$(LOCKED_RELEASES),release-$(r) release-$(r)-lock release-$(r)-gds)
$(foreach r,$(LOCKED_RELEASES),release-$(r)): release-%:
	$(call release_clone,$*)
	@status=0; \
	$(call release_make,$*) $(RELEASE_SIGNOFF_$*) || status=1; \
	$(MAKE) --no-print-directory release-$*-lock || status=1; \
	$(MAKE) --no-print-directory release-$*-gds || status=1; \
	echo "release $*: $$( [ $$status = 0 ] && echo every step passed || echo a step failed)"; \
	exit $$status

$(foreach r,$(LOCKED_RELEASES),release-$(r)-lock): release-%-lock:
	@out=$$(signoff lock 2>&1); echo "$$out"; \
	echo "$$out" | grep -qx 'LOCK PASS' || { echo "release $*: the lock check of this checkout did not pass"; exit 1; }
	@rm -rf build/release-$*/lock-reference && mkdir -p build/release-$*/lock-reference/lock/$(dir $(LOCKED_LIMITS))
	@cp $(LOCKED_LIMITS) build/release-$*/lock-reference/lock/$(LOCKED_LIMITS)
	@cd $(call release_dir,$*) && out=$$(signoff lock --shared ../lock-reference 2>&1); echo "release $*: $$out"; \
	echo "$$out" | grep -qx 'LOCK PASS'

$(foreach r,$(LOCKED_RELEASES),release-$(r)-gds): release-%-gds:
	@test -f $(call release_dir,$*)/$(RELEASE_GDS_$*) || { echo "release $*: no $(RELEASE_GDS_$*)"; exit 1; }
	@sha=$$(sha256sum $(call release_dir,$*)/$(RELEASE_GDS_$*) | cut -d' ' -f1); \
	if [ "$$sha" = "$(RELEASE_GDS_SHA_$*)" ]; then echo "release $*: GDS equal to the released one ($$sha)"; \
	else echo "release $*: GDS $$sha differs from the released $(RELEASE_GDS_SHA_$*)"; exit 1; fi
