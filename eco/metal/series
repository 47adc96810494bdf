eco/metal/rtl.patch
eco/metal/model.patch
eco/metal/bench.patch
eco/metal/both_reset.patch
