cmake_minimum_required(VERSION 3.16)
project(quinag-skew VERSION 2.0 LANGUAGES CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS OFF)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
set(CMAKE_CXX_FLAGS_RELEASE "-O2")
add_compile_options(-Wall -Wextra -Wpedantic)

find_package(lemon CONFIG QUIET)
find_path(LEMON_HEADERS lemon/network_simplex.h HINTS ${LEMON_INCLUDE_DIR})
find_library(LEMON_LIB NAMES lemon HINTS ${LEMON_LIBRARY})
if(NOT LEMON_HEADERS OR NOT LEMON_LIB)
  message(FATAL_ERROR "LEMON graph library not found")
endif()

# OR-Tools brings its own Abseil and Protobuf, which must win over any in the system
list(APPEND CMAKE_PREFIX_PATH /opt/or-tools)
find_package(ortools CONFIG QUIET)
if(NOT ortools_FOUND)
  message(FATAL_ERROR "OR-Tools not found (looked in /opt/or-tools and CMAKE_PREFIX_PATH)")
endif()

add_library(qskew_engine STATIC
  src/engine/model.cpp
  src/engine/program.cpp
  src/engine/relax.cpp
  src/engine/search.cpp
  src/engine/snapshot.cpp
  src/engine/synth.cpp
  src/engine/text.cpp
  src/engine/unfixed.cpp
  src/engine/writers.cpp)
target_include_directories(qskew_engine PUBLIC src/engine)
target_include_directories(qskew_engine SYSTEM PUBLIC ${LEMON_HEADERS})
target_link_libraries(qskew_engine PUBLIC ${LEMON_LIB} PRIVATE ortools::ortools)

# LEMON's graph containers raise a false uninitialized warning once inlined
set_source_files_properties(src/engine/relax.cpp PROPERTIES COMPILE_OPTIONS -Wno-maybe-uninitialized)

add_executable(qskew src/engine/main.cpp)
target_link_libraries(qskew PRIVATE qskew_engine)
target_compile_definitions(qskew PRIVATE QSKEW_VERSION="${PROJECT_VERSION}")
set_target_properties(qskew PROPERTIES RUNTIME_OUTPUT_DIRECTORY ${CMAKE_BINARY_DIR})

enable_testing()

add_executable(qskew_selftest src/engine/selftest/selftest.cpp)
target_link_libraries(qskew_selftest PRIVATE qskew_engine)
add_test(NAME engine_selftest COMMAND qskew_selftest)

if(EXISTS ${CMAKE_CURRENT_SOURCE_DIR}/tests/CMakeLists.txt)
  add_subdirectory(tests)
endif()
