bench.patch
model.patch
