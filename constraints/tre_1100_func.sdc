# 1.1 GHz grade: the core period that every core budget and crossing bound follows
set core_period 909
source [file join [file dirname [info script]] tre_func.sdc]
