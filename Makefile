BUILD := build
CMAKE_BUILD := $(BUILD)/cmake
JOBS ?= 8

.PHONY: all engine test test-unit bench-ci clean-cmake

all: engine

engine:
	cmake -S . -B $(CMAKE_BUILD) -DCMAKE_BUILD_TYPE=RelWithDebInfo
	cmake --build $(CMAKE_BUILD) -j$(JOBS)

# every test: engine, front end, extraction cases and the reduced vu
test: engine
	ctest --test-dir $(CMAKE_BUILD) -j$(JOBS) --output-on-failure --timeout 1800

test-unit: engine
	ctest --test-dir $(CMAKE_BUILD) -j$(JOBS) --output-on-failure -L unit

clean-cmake:
	rm -rf $(CMAKE_BUILD)

-include flow/vu/vu.mk
-include flow/lsu/lsu.mk
-include model/model.mk
