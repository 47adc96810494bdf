eco/rtl.patch
eco/model.patch
eco/bench.patch
