var count: 0..3;
startstate begin count := 0; end;
rule "step" count < 3 ==> begin count := ; end;
