# Technology, cells and macros at the slow and the fast corner

set platform $::env(PLATFORM_DIR)

# A session may load one corner alone (SESSION_CORNER), since with both loaded a generated clock and
# the fast views take slow delays up to the divider.
set corners {slow fast}
if {[info exists ::env(SESSION_CORNER)]} {
  set corners $::env(SESSION_CORNER)
}
define_corners {*}$corners

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef

# The macros have a typical view only, which serves both corners under the SDC's wider derate.
foreach {corner tag} {slow SS fast FF} {
  if {$corner ni $corners} continue
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      # The kit has two releases of some fast views. The older one matches the slow views.
      set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
      read_liberty -corner $corner $file
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
