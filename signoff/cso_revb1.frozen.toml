# Written by signoff/frozen_except.py from the change list of cso_revb1
[frozen]
start = "build/cso_revb/6_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  # removed: drove only the released limit's comparators and was left with no load
  "_062968_",
  "_062969_",
  "_063143_",
  "_065644_",
  "_073843_",
  "_073844_",
  "_080134_",
  "_080135_",
  "_080136_",
  "_080137_",
  "_088024_",
  "_088025_",
  "_092626_",
  "_092627_",
  "_092628_",
  "_092629_",
  "_092719_",
  "_095088_",
  "_095399_",
  "_095400_",
  "_095570_",
]
reason = "the functional ECO takes out the released comparator gates that drive nothing once their loads move to the new ones, and the legalizer shifts cells beside new and resized ones (21 removed, 0 moved); fill that left its place is in the change list, since the check leaves fill out"
