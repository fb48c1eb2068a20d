# SPEED GRADE
# The block is signed off at two grades of the core clock from one layout (specification, Speed grades). The
# variable NUC_GRADE names the grade: each sign-off configuration sets it for its modes, and the Makefile sets it
# for the layout flow, which builds to the faster grade. It has no default, so constraints read without a grade
# stop here.
#   grade  core period  pixel stream  corrected stream
#   103    9.708 ns     3.9 ns        4.9 ns
#   120    8.333 ns     3.35 ns       4.21 ns
# The faster grade keeps the base grade's share of the period on each stream, 3.9 / 9.708 and 4.9 / 9.708 of it,
# rounded up to 10 ps: 3.348 and 4.206 ns become 3.35 and 4.21 ns. Scan shift and the ring clock do not change.
if {[info exists ::env(NUC_GRADE)]} {
  set grade $::env(NUC_GRADE)
} elseif {[info exists ::NUC_GRADE]} {
  set grade $::NUC_GRADE
} else {
  error "constraints/grade.sdc: NUC_GRADE is not set (103 or 120)"
}
set grades {
  103 {9.708 3.9 4.9}
  120 {8.333 3.35 4.21}
}
if {![dict exists $grades $grade]} {
  error "constraints/grade.sdc: NUC_GRADE is $grade, not one of [dict keys $grades]"
}
lassign [dict get $grades $grade] core_period pixel_budget output_budget
