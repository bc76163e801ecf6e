rtl.patch
bench.patch
model.patch
