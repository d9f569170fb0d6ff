find_package(ZLIB REQUIRED)

file(GLOB SDP_CORE_SOURCES CONFIGURE_DEPENDS ${CMAKE_CURRENT_SOURCE_DIR}/src/*.cpp)
list(REMOVE_ITEM SDP_CORE_SOURCES ${CMAKE_CURRENT_SOURCE_DIR}/src/main.cpp)

add_library(sdpcore STATIC ${SDP_CORE_SOURCES})
target_include_directories(sdpcore PUBLIC ${CMAKE_CURRENT_SOURCE_DIR}/src)
target_compile_features(sdpcore PUBLIC cxx_std_17)
target_compile_options(sdpcore PRIVATE -O2 -Wall -Wextra)
target_link_libraries(sdpcore PUBLIC ZLIB::ZLIB)

add_executable(sdp-engine src/main.cpp)
target_compile_options(sdp-engine PRIVATE -O2 -Wall -Wextra)
target_link_libraries(sdp-engine PRIVATE sdpcore)

if(EXISTS ${CMAKE_CURRENT_SOURCE_DIR}/tests/CMakeLists.txt)
  add_subdirectory(tests)
endif()
