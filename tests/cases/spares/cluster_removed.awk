# Spare cluster removal

# Take the cluster's name from the command line, as in
# awk -v cluster=spare_005 -f cluster_removed.awk in.def in.def
BEGIN {
  if (cluster !~ /^spare_[0-9][0-9][0-9]$/) {
    print "name a cluster with -v cluster=spare_NNN" > "/dev/stderr"
    exit 1
  }
}

# Count the cluster's components and nets in the first reading, to correct the section counts
FNR == NR {
  if ($1 == "COMPONENTS") {
    section = "components"
  } else if ($1 == "NETS") {
    section = "nets"
  } else if ($1 == "END") {
    section = ""
  }
  if ($1 == "-" && index($2, cluster "_") == 1) {
    if (section == "components") {
      components++
    } else if (section == "nets") {
      nets++
    }
  }
  next
}

# Correct the section counts
$1 == "COMPONENTS" {
  section = "components"
  print "COMPONENTS " ($2 - components) " ;"
  next
}
$1 == "NETS" {
  section = "nets"
  print "NETS " ($2 - nets) " ;"
  next
}
$1 == "END" {
  section = ""
}

# Skip the cluster's components and nets to the end of their statements
$1 == "-" && (section == "components" || section == "nets") {
  skipping = index($2, cluster "_") == 1
}
skipping {
  if ($0 ~ /;[ \t]*$/) {
    skipping = 0
  }
  next
}

# Drop the cluster's pins from every other net
section == "nets" {
  gsub("\\( " cluster "_[a-z0-9]+_[0-9]+ [A-Za-z0-9]+ \\) ?", "")
}

{
  print
}
