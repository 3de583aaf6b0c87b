# SIMULATOR
# The project's own checks pass it a file list (-f). It compiles and runs at
# once in four states and exits non-zero on $error. The kit's cell models run
# without their specify blocks.
CHECK_SIMULATOR ?= poppy sim -nospecify --threads 4
