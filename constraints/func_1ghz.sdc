# 1 GHZ GRADE
set ::core_grade 1000
source [file join [file dirname [file normalize [info script]]] func.sdc]
