# Release 1.1: the functional ECO of the slice
#
# rtl/ and tb/ stay those of release 1.0. Every change for 1.1 is a patch in
# eco/, applied here to a copy under build/eco/, so that make still rebuilds
# 1.0 from rtl/ and the 1.1 checks read the patched copy.

ECO := build/eco
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := eco/tb.patch

.PHONY: eco-rtl eco-tb

eco-rtl: $(ECO)/rtl.done
eco-tb: $(ECO)/tb.done

# copy, then patch; the stamp follows the content of the sources and the patch
$(ECO)/rtl.stamp: FORCE
	+@scripts/stamp.sh $@ '' $(wildcard rtl/*.sv) $(ECO_RTL_PATCH)

$(ECO)/rtl.done: $(ECO)/rtl.stamp
	rm -rf $(ECO)/rtl && mkdir -p $(ECO) && cp -r rtl $(ECO)/rtl
	if [ -s $(ECO_RTL_PATCH) ]; then cd $(ECO) && patch --batch --forward -p1 < $(CURDIR)/$(ECO_RTL_PATCH) > rtl.patch.log; fi
	touch $@

$(ECO)/tb.stamp: FORCE
	+@scripts/stamp.sh $@ '' $(wildcard tb/*.sv) $(ECO_TB_PATCH)

$(ECO)/tb.done: $(ECO)/tb.stamp
	rm -rf $(ECO)/tb && mkdir -p $(ECO) && cp -r tb $(ECO)/tb
	if [ -s $(ECO_TB_PATCH) ]; then cd $(ECO) && patch --batch --forward -p1 < $(CURDIR)/$(ECO_TB_PATCH) > tb.patch.log; fi
	touch $@

# the ECO's design descriptions and bench runs read the patched copies
designs bench-runs: $(ECO)/rtl.done $(ECO)/tb.done
