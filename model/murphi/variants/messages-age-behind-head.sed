# expect: a load gets a byte other than the youngest older store's
# an age more than the entry count ahead of the head reads as behind it
s/^    return o < load\[l\]\.age;$/    return o < load[l].age \& load[l].age - head <= ENTRIES;/
