# Release 1.2 of jabbah_irc, rebuilt from its own commit
# Neither make signoff nor CI runs these targets, because jabbah_irc is laid out from this checkout again.

RELEASE_1_2 := c39bec3e32d9e8100cee06905aa44386559512dc
RELEASE_1_2_DIR := build/release_1_2
RELEASE_1_2_FINAL := $(RELEASE_1_2_DIR)/build/flow/final/jabbah_irc

# Plain make, without MAKEFLAGS, keeps the variables and options of this run out of the release's own build.
RELEASE_1_2_MAKE := cd $(RELEASE_1_2_DIR)/source && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make

.PHONY: release-1-2 release-1-2-checks release-1-2-views

# final layout of release 1.2, by its own flow
release-1-2: $(RELEASE_1_2_DIR)/source/Makefile
	$(RELEASE_1_2_MAKE) finish
	@test -s $(RELEASE_1_2_FINAL).def
	@test -s $(RELEASE_1_2_FINAL).gds

# The release's own checks of its layout, each with its bad input. Its drop-in checks read release 1.0's layout,
# which its build folder shares with this one's.
release-1-2-checks: release-1-2 release-1-0
	$(RELEASE_1_2_MAKE) signoff-checks

# every hand-off view of release 1.2, in $(RELEASE_1_2_DIR)/build/handoff
release-1-2-views: release-1-2
	$(RELEASE_1_2_MAKE) handoff-views

# Unpack the committed files of the release once, with its build folder beside them.
$(RELEASE_1_2_DIR)/source/Makefile:
	@git cat-file -e $(RELEASE_1_2)^{commit} 2>/dev/null || { echo "release 1.2 ($(RELEASE_1_2)) is not in this" \
		"checkout: fetch it, or clone without --depth" >&2; exit 1; }
	rm -rf $(RELEASE_1_2_DIR)/source $(RELEASE_1_2_DIR)/unpacking
	mkdir -p $(RELEASE_1_2_DIR)/unpacking $(RELEASE_1_2_DIR)/build
	git archive $(RELEASE_1_2) | tar -x -C $(RELEASE_1_2_DIR)/unpacking
	ln -s ../build $(RELEASE_1_2_DIR)/unpacking/build
	test -e $(RELEASE_1_2_DIR)/build/release_1_0 || ln -s ../../release_1_0 $(RELEASE_1_2_DIR)/build/release_1_0
	mv $(RELEASE_1_2_DIR)/unpacking $(RELEASE_1_2_DIR)/source
