add_executable(placement_test placement_test.cpp)
target_compile_options(placement_test PRIVATE -O2 -Wall -Wextra)
target_link_libraries(placement_test PRIVATE sdpcore)
add_test(NAME engine_placement COMMAND placement_test)
set_tests_properties(engine_placement PROPERTIES LABELS unit TIMEOUT 120)

add_executable(extraction_test extraction_test.cpp)
target_compile_options(extraction_test PRIVATE -O2 -Wall -Wextra)
target_link_libraries(extraction_test PRIVATE sdpcore)
add_test(NAME engine_extraction COMMAND extraction_test)
set_tests_properties(engine_extraction PROPERTIES LABELS unit TIMEOUT 120)

add_executable(derive_test derive_test.cpp)
target_compile_options(derive_test PRIVATE -O2 -Wall -Wextra)
target_link_libraries(derive_test PRIVATE sdpcore)
add_test(NAME engine_derive COMMAND derive_test)
set_tests_properties(engine_derive PROPERTIES LABELS unit TIMEOUT 120)
