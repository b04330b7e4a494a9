# ASAP7 views and corners for the OpenROAD stages of every level

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# RVT first: it gives the flops and the clock buffers. LVT is there for timing repair.
set vt_tags {R L}
set sram_masters {fakeram_256x128 fakeram7_64x256}

# Physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}

# Timing views
source $platform_dir/liberty_suppressions.tcl
# A script that sets platform_corners first loads only those, as the partition's timing views need.
if {![info exists platform_corners]} {
  set platform_corners {slow SS fast FF}
}
define_corners {*}[dict keys $platform_corners]
foreach {corner code} $platform_corners {
  foreach tag $vt_tags {
    set vt ${tag}VT
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }

  # The SRAMs have one typical view, which serves every corner under the SDC's 10% derate.
  foreach master $sram_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# Once a design is loaded: cells kept out of repair, and the parasitic estimates
proc apply_platform_settings {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}]
  source $::platform_dir/setRC.tcl
}

# Constraints once the clock tree exists. The port budgets hang on the register nearest the mean clock arrival,
# which the SDC picks as it is read, so the parasitics must be estimated or read before this.
proc read_constraints_with_tree {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
