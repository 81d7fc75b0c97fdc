/^COMPONENTS/ {
  inside = 1
}
/^END COMPONENTS/ {
  inside = 0
}
inside && $1 == "-" && $3 ~ /^(BUF|INV)/ {
  skip = 1
}
skip {
  if ($0 ~ /;[ \t]*$/) {
    skip = 0
  }
  next
}
{
  print
}
