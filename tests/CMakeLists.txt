find_program(TCLSH tclsh REQUIRED)
find_program(OPENROAD openroad)
find_program(YOSYS yosys)
if(NOT OPENROAD)
  set(OPENROAD openroad)
endif()

# tests run against this build's engine; before the engine target exists
# they name where it will be, and fail for want of it
if(TARGET sdp-engine)
  set(SDP_ENGINE_PATH $<TARGET_FILE:sdp-engine>)
else()
  set(SDP_ENGINE_PATH ${CMAKE_BINARY_DIR}/engine/sdp-engine)
endif()

set(TESTS_DIR ${CMAKE_CURRENT_SOURCE_DIR})
get_filename_component(REPO_DIR ${CMAKE_CURRENT_SOURCE_DIR} DIRECTORY)
set(TEST_WORK ${CMAKE_CURRENT_BINARY_DIR}/work)
set(CASES_WORK ${CMAKE_CURRENT_BINARY_DIR}/cases)
set(ORFS_WORK ${CMAKE_CURRENT_BINARY_DIR}/orfs)
set(TEST_ENVIRONMENT
  SDP_ENGINE=${SDP_ENGINE_PATH}
  SDP_REPO=${REPO_DIR}
  SDP_TEST_WORK=${TEST_WORK}
  SDP_CASES_WORK=${CASES_WORK}
  TMPDIR=/tmp)
file(MAKE_DIRECTORY ${TEST_WORK} ${CASES_WORK} ${ORFS_WORK})

function(sdp_test name)
  cmake_parse_arguments(ARG "" "LABEL;TIMEOUT" "COMMAND;SETUP;REQUIRES;ENV" ${ARGN})
  add_test(NAME ${name} COMMAND ${ARG_COMMAND})
  if(NOT ARG_TIMEOUT)
    set(ARG_TIMEOUT 600)
  endif()
  set_tests_properties(${name} PROPERTIES
    LABELS "${ARG_LABEL}"
    TIMEOUT ${ARG_TIMEOUT}
    ENVIRONMENT "${TEST_ENVIRONMENT};${ARG_ENV}")
  if(ARG_SETUP)
    set_tests_properties(${name} PROPERTIES FIXTURES_SETUP "${ARG_SETUP}")
  endif()
  if(ARG_REQUIRES)
    set_tests_properties(${name} PROPERTIES FIXTURES_REQUIRED "${ARG_REQUIRES}")
  endif()
endfunction()

function(sdp_openroad_test name script)
  sdp_test(${name} COMMAND ${OPENROAD} -no_init -exit ${TESTS_DIR}/${script} ${ARGN})
endfunction()

# fixtures: Liberty for yosys, small placed cases, stock floorplans

sdp_test(fixture_liberty LABEL fixture SETUP liberty
  COMMAND ${TCLSH} ${TESTS_DIR}/lib/unpack_liberty.tcl)

set(SMALL_CASES adder mult16 mac8 macpipe muxtree regfile32 regfile2p lanes4 lanes4_drop
  accumulators sram1 sram2 select adder_cin adder_cinport decode_adders two_files lanes3
  lanes6_area accumulators6_area mac6_area regfile2p_area lanes_read lanes_read_scalar
  adder_cinport_en)
foreach(case ${SMALL_CASES})
  sdp_test(fixture_case_${case} LABEL fixture SETUP case_${case} REQUIRES liberty
    COMMAND ${TCLSH} ${TESTS_DIR}/lib/build_case.tcl ${case})
endforeach()

foreach(kit asap7 ihp)
  sdp_test(fixture_floorplan_${kit} LABEL fixture SETUP floorplan_${kit} TIMEOUT 300
    COMMAND ${TESTS_DIR}/cases/orfs_floorplan.sh ${kit} ${ORFS_WORK}/${kit})
endforeach()

# engine alone on hand-written snapshots

sdp_test(engine_sites_rules LABEL unit
  COMMAND ${TCLSH} ${TESTS_DIR}/engine/sites_rules.tcl)
sdp_test(engine_plan_rules LABEL unit
  COMMAND ${TCLSH} ${TESTS_DIR}/engine/plan_rules.tcl)
sdp_test(engine_wire_guard LABEL unit
  COMMAND ${TCLSH} ${TESTS_DIR}/engine/wire_guard.tcl)
sdp_test(engine_shared_cells LABEL unit
  COMMAND ${TCLSH} ${TESTS_DIR}/engine/shared_cells.tcl)

# derived arrays: track capacity, folding across a cut, slices side by side
# in strips, mirrored copies and pin alignment beside two SRAMs

foreach(case channel fold strips)
  sdp_test(engine_derived_${case} LABEL unit
    COMMAND ${TCLSH} ${TESTS_DIR}/engine/derived_${case}.tcl)
endforeach()
foreach(rule mirror pins)
  sdp_test(engine_derived_${rule} LABEL unit
    COMMAND ${TCLSH} ${TESTS_DIR}/engine/derived_mirror.tcl ENV SDP_RULE=${rule})
endforeach()
sdp_test(engine_derived_packed LABEL unit
  COMMAND ${TCLSH} ${TESTS_DIR}/engine/derived_packed.tcl)
sdp_test(engine_session LABEL unit
  COMMAND ${TCLSH} ${TESTS_DIR}/engine/session.tcl)
sdp_test(engine_wire_longer LABEL unit
  COMMAND ${TCLSH} ${TESTS_DIR}/engine/wire_longer.tcl)

# trial verdicts in plain Tcl

sdp_test(judge_rules LABEL unit
  COMMAND ${TCLSH} ${TESTS_DIR}/selection/judge.tcl)

# the lsu judge's stamp and its redo of checks killed by a signal, with a
# stub in place of the judge

sdp_test(lsu_judge_redo LABEL unit
  COMMAND ${TESTS_DIR}/flow/lsu_judge_redo.sh)

# the SRAM read data load check on a small IHP SG13G2 case, beside
# sign-off's own capacitance check, and in the lsu judge with sign-off and
# the timing sessions replaced by stubs

sdp_test(dout_load LABEL flow TIMEOUT 120
  COMMAND ${TESTS_DIR}/flow/dout_load.sh)
sdp_test(judge_counts LABEL flow TIMEOUT 240
  COMMAND ${TESTS_DIR}/flow/judge_counts.sh)
sdp_test(lsu_judge_loads LABEL flow TIMEOUT 240
  COMMAND ${TESTS_DIR}/flow/lsu_judge_loads.sh)

# site model on stock floorplans

foreach(kit asap7 ihp)
  sdp_openroad_test(sites_stock_${kit} sites/stock.tcl
    LABEL flow REQUIRES floorplan_${kit}
    ENV SDP_KIT=${kit} SDP_FLOORPLAN=${ORFS_WORK}/${kit}/floorplan.odb)
endforeach()

# extraction on synthesized and placed cases

foreach(case adder mult16 muxtree regfile32 regfile2p lanes4 accumulators mac8 macpipe)
  sdp_openroad_test(extract_${case} extraction/${case}.tcl
    LABEL extraction REQUIRES case_${case})
endforeach()
sdp_openroad_test(extract_regfile32_split extraction/regfile32.tcl
  LABEL extraction REQUIRES case_regfile32 ENV SDP_STAGE_SPLIT=1)
foreach(case lanes4 mac8)
  sdp_openroad_test(extract_rename_${case} extraction/rename.tcl
    LABEL extraction REQUIRES case_${case} ENV SDP_CASE=${case})
endforeach()
sdp_openroad_test(extract_netlist_drop_lanes4 extraction/netlist_drop.tcl
  LABEL extraction REQUIRES case_lanes4 ENV SDP_CASE=lanes4 SDP_WIDTH=8)
sdp_openroad_test(extract_netlist_drop_lanes4_drop extraction/netlist_drop.tcl
  LABEL extraction REQUIRES case_lanes4_drop ENV SDP_CASE=lanes4_drop SDP_WIDTH=10)

# extraction on carry-in ports, a decoded operand, two stores on one read
# multiplexer, lanes read through one multiplexer, other lane counts, the
# area script and IHP SG13G2

foreach(case adder_cin adder_cinport adder_cinport_en adder_ihp)
  sdp_openroad_test(extract_${case} extraction/adder.tcl
    LABEL extraction REQUIRES case_${case} ENV SDP_CASE=${case})
endforeach()
foreach(case decode_adders two_files)
  sdp_openroad_test(extract_${case} extraction/${case}.tcl
    LABEL extraction REQUIRES case_${case})
  sdp_openroad_test(extract_${case}_split extraction/${case}.tcl
    LABEL extraction REQUIRES case_${case} ENV SDP_STAGE_SPLIT=1)
endforeach()
foreach(item lanes3:8:3 lanes6_area:12:6 lanes4_ihp:8:4)
  string(REPLACE ":" ";" fields ${item})
  list(GET fields 0 case)
  list(GET fields 1 width)
  list(GET fields 2 lanes)
  sdp_openroad_test(extract_netlist_drop_${case} extraction/netlist_drop.tcl
    LABEL extraction REQUIRES case_${case} ENV SDP_CASE=${case} SDP_WIDTH=${width} SDP_LANES=${lanes})
endforeach()
sdp_openroad_test(extract_accumulators6_area extraction/accumulators.tcl
  LABEL extraction REQUIRES case_accumulators6_area ENV SDP_CASE=accumulators6_area SDP_LANES=6)
sdp_openroad_test(extract_mac6_area extraction/mac8.tcl
  LABEL extraction REQUIRES case_mac6_area ENV SDP_CASE=mac6_area)
sdp_openroad_test(extract_regfile2p_area extraction/regfile2p.tcl
  LABEL extraction REQUIRES case_regfile2p_area ENV SDP_CASE=regfile2p_area)
foreach(case lanes_read lanes_read_scalar)
  sdp_openroad_test(extract_${case} extraction/lanes_read.tcl
    LABEL extraction REQUIRES case_${case} ENV SDP_CASE=${case})
endforeach()

# array placement beside SRAMs

foreach(case sram1 sram2)
  sdp_openroad_test(place_${case} placement/sram.tcl
    LABEL frontend REQUIRES case_${case} ENV SDP_CASE=${case})
endforeach()

# free array shapes, density and displaced cells on a placed multiplier

foreach(rule cluster density displaced)
  sdp_openroad_test(array_${rule}_mult16 placement/array_shapes.tcl
    LABEL frontend REQUIRES case_mult16 ENV SDP_CASE=mult16 SDP_ARRAY_RULE=${rule})
endforeach()

# selection on repaired timing

foreach(repair 1 0)
  sdp_openroad_test(select_repair_${repair} frontend/select.tcl
    LABEL frontend REQUIRES case_select ENV SDP_SCRATCH_REPAIR=${repair})
endforeach()

# errors restore the start

foreach(error no_rows unplaced two_heights hybrid no_liberty bad_sdc timed_session sdp_groups out_dir)
  sdp_openroad_test(errors_${error} frontend/errors.tcl
    LABEL frontend REQUIRES case_adder ENV SDP_CASE=adder SDP_ERROR=${error})
endforeach()
sdp_openroad_test(errors_config frontend/config_errors.tcl
  LABEL frontend REQUIRES case_adder ENV SDP_CASE=adder)
foreach(step snapshot engine trial region outputs)
  sdp_openroad_test(errors_fail_${step} frontend/errors.tcl
    LABEL frontend REQUIRES case_sram1 ENV SDP_CASE=sram1 SDP_ERROR=fail_${step})
endforeach()

# one full run, then replay, guard and outputs on its result

sdp_openroad_test(run_sram1 frontend/run_case.tcl
  LABEL frontend SETUP run_sram1 REQUIRES case_sram1 ENV SDP_CASE=sram1)
foreach(check replay outputs region_rules)
  sdp_openroad_test(${check}_sram1 frontend/${check}.tcl
    LABEL frontend REQUIRES run_sram1 ENV SDP_CASE=sram1)
endforeach()
sdp_openroad_test(guard_array_sram1 frontend/guard_array.tcl
  LABEL frontend REQUIRES case_sram1 ENV SDP_CASE=sram1)
foreach(layout room full parts)
  sdp_openroad_test(guard_adopt_${layout}_sram1 frontend/guard_adopt.tcl
    LABEL frontend REQUIRES run_sram1 ENV SDP_CASE=sram1 SDP_GUARD_REGION=${layout})
endforeach()
sdp_openroad_test(guard_core_edge_sram1 frontend/guard_core_edge.tcl
  LABEL frontend REQUIRES run_sram1 ENV SDP_CASE=sram1)
sdp_openroad_test(shift_regions_sram1 frontend/shift_regions.tcl
  LABEL frontend REQUIRES run_sram1 ENV SDP_CASE=sram1)
sdp_openroad_test(release_arrays_sram1 frontend/release_arrays.tcl
  LABEL frontend REQUIRES run_sram1 ENV SDP_CASE=sram1)
sdp_openroad_test(integrity_check_sram1 frontend/integrity_check.tcl
  LABEL frontend REQUIRES run_sram1 TIMEOUT 120 ENV SDP_CASE=sram1)
foreach(order array_first displace_first)
  sdp_openroad_test(displaced_${order}_sram1 frontend/displaced.tcl
    LABEL frontend REQUIRES case_sram1 ENV SDP_CASE=sram1 SDP_CONFLICT_ORDER=${order})
endforeach()
sdp_openroad_test(guard_baseline_mac8 frontend/guard_baseline.tcl
  LABEL frontend REQUIRES case_mac8 ENV SDP_CASE=mac8)

# the confirmation drops a trial that placement kept, and a refused lane's
# wire figures reach left.tsv and the report

sdp_openroad_test(confirm_sram1 frontend/confirm.tcl
  LABEL frontend REQUIRES case_sram1 TIMEOUT 300)
sdp_openroad_test(wire_report_sram1 frontend/wire_report.tcl
  LABEL frontend REQUIRES case_sram1)
foreach(case sram1 sram2)
  sdp_openroad_test(sram_derived_${case} frontend/sram_derived.tcl
    LABEL frontend REQUIRES case_${case} ENV SDP_CASE=${case})
endforeach()

# whole runs on IHP SG13G2 cases and on sram1, checked against what every
# run promises

foreach(case adder_ihp lanes4_ihp)
  sdp_test(fixture_case_${case} LABEL fixture SETUP case_${case}
    COMMAND ${TCLSH} ${TESTS_DIR}/lib/build_case.tcl ${case})
endforeach()
foreach(case adder_ihp lanes4_ihp sram1)
  sdp_openroad_test(run_checks_${case} frontend/run_checks.tcl
    LABEL frontend REQUIRES case_${case} TIMEOUT 120 ENV SDP_CASE=${case})
endforeach()

# IHP SG13G2 SRAM banks: write registers staggered over tiers of rows beside
# their A_DIN pins, and a kept array beside pins that are short of hold from
# the start; the hold rules alone in plain Tcl

sdp_test(judge_hold LABEL unit
  COMMAND ${TCLSH} ${TESTS_DIR}/selection/judge_hold.tcl)
foreach(case sram_write_ihp sram_read_ihp)
  sdp_test(fixture_case_${case} LABEL fixture SETUP case_${case}
    COMMAND ${TCLSH} ${TESTS_DIR}/lib/build_sram_ihp.tcl ${case})
endforeach()
sdp_openroad_test(derived_tiers_ihp frontend/derived_tiers.tcl
  LABEL frontend REQUIRES case_sram_write_ihp TIMEOUT 180 ENV SDP_CASE=sram_write_ihp)
sdp_openroad_test(select_hold_ihp frontend/select_hold.tcl
  LABEL frontend REQUIRES case_sram_read_ihp TIMEOUT 180 ENV SDP_CASE=sram_read_ihp)

# hand-off legalization around the kept array of the read case, a run that
# selects nothing, bad settings and errors inside the step, and the write
# case, whose one trial is undone, against its legalized control

foreach(variant on none config placer fail)
  sdp_openroad_test(handoff_${variant}_sram_read_ihp frontend/handoff.tcl
    LABEL frontend REQUIRES case_sram_read_ihp TIMEOUT 180 ENV SDP_CASE=sram_read_ihp SDP_HANDOFF=${variant})
endforeach()
sdp_openroad_test(handoff_undone_sram_write_ihp frontend/handoff.tcl
  LABEL frontend REQUIRES case_sram_write_ihp TIMEOUT 180 ENV SDP_CASE=sram_write_ihp SDP_HANDOFF=undone)

# setup judged against a target slack on cases whose clock is relaxed until
# their start meets timing at zero, and bad target settings
foreach(item sram1:300:0:keep sram1:300:0.1:keep,tns lanes4:460:0:keep lanes4:460:0.1:wns sram1:300:config:-)
  string(REPLACE ":" ";" fields ${item})
  list(GET fields 0 case)
  list(GET fields 1 period)
  list(GET fields 2 fraction)
  list(GET fields 3 verdicts)
  string(REPLACE "." "_" label ${fraction})
  sdp_openroad_test(setup_target_${label}_${case} frontend/setup_target.tcl
    LABEL frontend REQUIRES case_${case} TIMEOUT 180
    ENV SDP_CASE=${case} SDP_PERIOD=${period} SDP_TARGET_FRACTION=${fraction} SDP_VERDICTS=${verdicts})
endforeach()

# the run script hands back the start file after a run that changes nothing
foreach(item none:sram1 undone:lanes4 kept:sram1 legalized:lanes4)
  string(REPLACE ":" ";" fields ${item})
  list(GET fields 0 variant)
  list(GET fields 1 case)
  sdp_openroad_test(noedit_${variant}_${case} frontend/noedit_copy.tcl
    LABEL frontend REQUIRES case_${case} TIMEOUT 180 ENV SDP_CASE=${case} SDP_NOEDIT=${variant})
endforeach()
