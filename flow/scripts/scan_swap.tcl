set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_enable]
set enable [$enable_port getNet]
if { $enable == "NULL" } {
  set enable [odb::dbNet_create $block scan_enable]
  $enable_port connect $enable
}

# ASAP7 has no scan flop with an asynchronous reset and none with Q, so only
# the QN flops have a twin; the rest are kept out of synthesis by DONT_USE_CELLS
set twins {DFFHQN SDFH DFFLQN SDFL}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^(DFFHQN|DFFLQN)(x\d+_ASAP7_75t_\w+)$} [$master getName] -> kind rest] } {
    continue
  }
  set twin [$db findMaster [dict get $twins $kind]$rest]

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  if { $module != "NULL" && $module != [$block getTopModule] } {
    $module addInst $scan
  }
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}

foreach inst [$block getInsts] {
  if { [regexp {^(DFF|DH|DL)} [[$inst getMaster] getName]] } {
    utl::error FLW 902 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
utl::info FLW 903 "scan swap: $swapped flops now scan flops"
