# Cell models for every threshold flavour
#   awk -f scripts/scan_shift_cells.awk MODEL.v... > cells.v

# The kit models only the regular threshold, and the other flavours share its
# function, so each module is written once more under each other suffix. The
# user primitives repeat in every file and are kept once.
BEGIN { print "`timescale 1ns/10ps" }

/^[ \t]*primitive[ \t]/ {
  kind = "primitive"
  name = $2
  sub(/[ \t(].*/, "", name)
  block = $0 "\n"
  next
}

/^[ \t]*module[ \t]/ {
  kind = "module"
  name = $2
  sub(/[ \t(;].*/, "", name)
  block = $0 "\n"
  next
}

kind != "" { block = block $0 "\n" }

kind == "primitive" && /^[ \t]*endprimitive/ {
  if (!(name in seen)) {
    seen[name] = 1
    printf "%s", block
  }
  kind = ""
}

kind == "module" && /^[ \t]*endmodule/ {
  if (!(name in seen)) {
    seen[name] = 1
    printf "`celldefine\n%s`endcelldefine\n", block
    low = block
    gsub(/_ASAP7_75t_R/, "_ASAP7_75t_L", low)
    printf "`celldefine\n%s`endcelldefine\n", low
    super = block
    gsub(/_ASAP7_75t_R/, "_ASAP7_75t_SL", super)
    printf "`celldefine\n%s`endcelldefine\n", super
  }
  kind = ""
}
