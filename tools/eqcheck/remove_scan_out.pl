# the reference has no scan_out, so the netlist keeps it as an inner wire
s{^(module\s+scu\s*\()(.*?)(\);)}{
  my ($head, $ports, $tail) = ($1, $2, $3);
  $ports =~ s/,\s*scan_out\b|\bscan_out\s*,//;
  "$head$ports$tail"
}ems;
s{^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)}{$1wire$2}m;
