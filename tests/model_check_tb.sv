// Reference model arithmetic against the vectors in tests/cases

module model_check_tb;
  import acc_ref_pkg::*;

  localparam int MaxReported = 10;

  string cases_dir;
  int    total_vectors;
  int    total_mismatches;
  int    file_errors;

  // Whitespace-separated hex words of one line
  function automatic int split_hex(input string line, output logic [31:0] words[5]);
    string word;
    int    count;
    for (int i = 0; i <= line.len(); i++) begin
      if (i < line.len() && !(line.getc(i) inside {" ", "\t", "\n", "\r"})) begin
        word = {word, line.substr(i, i)};
      end else if (word.len() > 0) begin
        if (count >= 5 || $sscanf(word, "%h", words[count]) != 1) return -1;
        count++;
        word = "";
      end
    end
    return count;
  endfunction

  task automatic check_file(input string name, input int expected_fields);
    string       path;
    string       line;
    string       inputs;
    int          fd;
    int          fields;
    int          declared;
    int          vectors;
    int          mismatches;
    int          line_number;
    logic [31:0] value[5];
    logic [31:0] expected;
    logic [31:0] actual;

    path = {cases_dir, "/", name, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("%s: cannot open", path);
      file_errors++;
      return;
    end

    declared = -1;
    while ($fgets(line, fd) > 0) begin
      line_number++;

      // Comments, and the vector count from the second header line
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        if (declared < 0 && $sscanf(line, "// %d vectors", declared) != 1) declared = -1;
        continue;
      end

      fields = split_hex(line, value);
      if (fields == 0) continue;
      if (fields != expected_fields) begin
        $display("%s:%0d: %0d fields, expected %0d", path, line_number, fields, expected_fields);
        file_errors++;
        continue;
      end

      case (name)
        "fp32_add": begin
          inputs   = $sformatf("fp32_add(%h, %h)", value[0], value[1]);
          actual   = fp32_add(value[0], value[1]);
          expected = value[2];
        end
        "requant_int": begin
          inputs   = $sformatf("requant_int(%h, %h, %0d, %0d)", value[0], value[1][15:0], value[2][5:0], value[3][0]);
          actual   = {16'h0, requant_int(value[0], value[1][15:0], value[2][5:0], value[3][0])};
          expected = value[4];
        end
        default: begin
          inputs   = $sformatf("requant_fp(%h, %h, %0d)", value[0], value[1][15:0], value[2][0]);
          actual   = {16'h0, requant_fp(value[0], value[1][15:0], value[2][0])};
          expected = value[3];
        end
      endcase

      vectors++;
      if (actual !== expected) begin
        mismatches++;
        if (mismatches <= MaxReported)
          $display("%s:%0d: %s expected %h, model gives %h", path, line_number, inputs, expected, actual);
      end
    end
    $fclose(fd);

    // A short or padded file must not pass quietly
    if (declared != vectors) begin
      $display("%s: header declares %0d vectors, file holds %0d", path, declared, vectors);
      file_errors++;
    end

    $display("%s: %0d vectors, %0d mismatches", path, vectors, mismatches);
    total_vectors    += vectors;
    total_mismatches += mismatches;
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";

    check_file("fp32_add", 3);
    check_file("requant_int", 5);
    check_file("requant_fp", 4);

    $display("model check: %0d vectors, %0d mismatches, %0d file errors",
             total_vectors, total_mismatches, file_errors);
    if (total_mismatches != 0 || file_errors != 0 || total_vectors == 0) $fatal(1, "model check failed");
    $finish;
  end
endmodule
